# =============================================================================
# equivalence.mk      Equivalence of the netlists with the RTL
# =============================================================================

# -----------------------------------------------------------------------------
# Reference and libraries
# -----------------------------------------------------------------------------

EQUIVALENCE      = $(BUILD)/equivalence
EQUIVALENCE_LIBS = $(foreach vt,L R SL,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
                       $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_*.lib*))) \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

equivalence_comma := ,
equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)
equivalence_list   = [$(subst $(equivalence_space),$(equivalence_comma) ,$(strip $(1)))]

# The RTL as one flat word-level module, macros and clock gates as boxes
$(EQUIVALENCE)/reference/ref.v: $(RTL) design.json
	mkdir -p $(@D)
	gatesyn ref --top irec $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	    --findings $(@D)/findings.txt -o $@ $(RTL) 2>&1 | tee $(@D)/ref.log

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# $(call run_equivalence,FOLDER,NETLIST)
#
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
# The synthesis stages guide the search for both netlists. The reference
# reads x where an index passes the end of an array, so x is a don't-care.
# Scan is held off, and the RTL's scan ports read 0 then, as the netlist's do.
define run_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(EQUIVALENCE)/reference/ref.v $(EQUIVALENCE)/reference/ref.v.boxes $(1)/in/
	cp $(2) $(1)/in/net.v
	cp -rl $(BUILD)/synth/stages $(1)/in/stages || cp -r $(BUILD)/synth/stages $(1)/in/stages
	{ \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: 'irec'"; \
	echo "verilog_design2_top: 'irec'"; \
	echo "liberty_files: $(call equivalence_list,$(EQUIVALENCE_LIBS))"; \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: [clk, reg_clk]"; \
	echo "control_rule: off"; \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['in/stages']"; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: 1800"; \
	echo "report_json: report.json"; \
	echo "log_file: eqcheck.log"; \
	} > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml 2>&1 | tee run.log
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: equivalence-synth equivalence-placed

equivalence-synth: $(BUILD)/synth.done $(EQUIVALENCE)/reference/ref.v
	$(call run_equivalence,$(EQUIVALENCE)/synth,$(BUILD)/synth/irec.v)

equivalence-placed: $(PLACED_NETLIST) $(EQUIVALENCE)/reference/ref.v
	$(call run_equivalence,$(EQUIVALENCE)/placed,$(PLACED_NETLIST))
