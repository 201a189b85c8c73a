# =============================================================================
# fixability.mk       Synthesis of every planted fault against good RTL
# =============================================================================

# The good RTL is rtl/ of the tree named by FIXABILITY_SOURCE, with the file
# list of its design.json. The placed layout gives the register positions.
ifndef IREC_FIXABILITY_MK
IREC_FIXABILITY_MK := 1

FIXABILITY        = $(BUILD)/fixability
FIXABILITY_SOURCE ?= .
FIXABILITY_DEF    ?= $(BUILD)/6_place.def

FIXABILITY_LIBERTY := $(foreach vt,L R SL,$(foreach family,AO INVBUF OA SIMPLE, \
                          $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_*.lib*)))

FIXABILITY_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                        $(FIXABILITY_SOURCE)/design.json)
FAULT_PATCHES    := $(shell python3 -c 'import tomllib; print(" ".join(fault["patch"] for fault in tomllib.load(open("signoff/irec.toml", "rb"))["fault"]))')
FAULTS           := $(basename $(notdir $(FAULT_PATCHES)))

.PHONY: fixability

# -----------------------------------------------------------------------------
# Good and faulted syntheses
# -----------------------------------------------------------------------------

# $(call fixability_synthesis,NAME,PATCH)
define fixability_synthesis
	rm -rf $(FIXABILITY)/$(1)
	mkdir -p $(FIXABILITY)/$(1)/synth $(LOGS)
	cp -r $(FIXABILITY_SOURCE)/rtl $(FIXABILITY)/$(1)/rtl
	$(if $(2),patch -p1 -d $(FIXABILITY)/$(1) < $(2))
	@start=$$(date +%s); \
	$(call run_synthesis,$(FIXABILITY)/$(1)/synth,$(FUNC_SDC),$(addprefix $(FIXABILITY)/$(1)/,$(FIXABILITY_FILES))) \
	    > $(LOGS)/fixability_$(1).log 2>&1 || { tail -n 20 $(LOGS)/fixability_$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FIXABILITY)/$(1)/synth/seconds.txt
	tclsh flow/unit_cells.tcl $(FIXABILITY)/$(1)/synth/irec.v $(LEF) > $(FIXABILITY)/$(1)/synth/cells_by_unit.txt
	@touch $@
endef

$(FIXABILITY)/good/synth.done: $(addprefix $(FIXABILITY_SOURCE)/,$(FIXABILITY_FILES)) $(FUNC_SDC) \
                               $(SYNTHESIS_SCRIPT) tools/tools.mk flow/unit_cells.tcl
	$(call fixability_synthesis,good,)

$(FIXABILITY)/%/synth.done: tests/faults/%.patch $(addprefix $(FIXABILITY_SOURCE)/,$(FIXABILITY_FILES)) \
                            $(FUNC_SDC) $(SYNTHESIS_SCRIPT) tools/tools.mk flow/unit_cells.tcl
	$(call fixability_synthesis,$*,$<)

# -----------------------------------------------------------------------------
# Comparison, report and table
# -----------------------------------------------------------------------------

fixability: $(FIXABILITY_DEF) $(FIXABILITY)/good/synth.done $(foreach fault,$(FAULTS),$(FIXABILITY)/$(fault)/synth.done)
	python3 scripts/fixability.py $(FIXABILITY) $(FIXABILITY_DEF) $(FAULTS) --source $(FIXABILITY_SOURCE) \
	    $(if $(FIXABILITY_COMMIT),--commit $(FIXABILITY_COMMIT)) --lef $(LEF) --liberty $(FIXABILITY_LIBERTY) \
	    | tee $(FIXABILITY)/fixability.txt
	@echo "fixability: $(FIXABILITY)/fixability.txt, $(FIXABILITY)/fixability.csv"

# The placed layout of this build, when no other is named
$(BUILD)/6_place.def: $(BUILD)/place_detail.done
	@test -f $@

endif
