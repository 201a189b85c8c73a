# =============================================================================
# eco.mk              Metal-only ECO drills on routed databases
# =============================================================================

# Each drill has its own folder beside the flow's build: the base layout in
# base/, built by the normal flow from the release RTL or a faulted copy, and
# the ECO in eco/, from the base's RTL with the drill's patch from eco/.
ifndef IREC_ECO_MK
IREC_ECO_MK := 1

DRILLS       ?= $(dir $(BUILD))
ECO_ROUNDS   := 3
SPARE_SKIP   := TIELO|SDFH

.PHONY: drill-d1 drill-d2 drill-d3 eco-d1 eco-d2 eco-d3

# -----------------------------------------------------------------------------
# Base layouts
# -----------------------------------------------------------------------------

# $(call drill_synth_rtl,FOLDER)
#
# Synthesis files of a copy of the RTL in FOLDER/rtl, with the metal revision
# tie taken from the flow as in the Makefile.
drill_synth_rtl = $(patsubst $(1)/rtl/irec_metal_tie.sv,flow/cells/irec_metal_tie.v,$(addprefix $(1)/,$(RTL)))

# $(call drill_base,FOLDER,FAULT_PATCH)
#
# The base RTL is copied and, for a faulted base, patched. The normal flow
# then builds it to the final files in a make of its own, whose stamps follow
# content, so an unchanged base is not built again.
define drill_base
	mkdir -p $(1)
	rm -rf $(1)/rtl.new
	cp -r rtl $(1)/rtl.new
	$(if $(2),patch -p2 -s -d $(1)/rtl.new < $(2))
	if [ -d $(1)/rtl ] && diff -rq $(1)/rtl $(1)/rtl.new > /dev/null; then rm -rf $(1)/rtl.new; \
	else rm -rf $(1)/rtl && mv $(1)/rtl.new $(1)/rtl; fi
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	    json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(1)
	$(MAKE) route_global BUILD=$(1) RTL="$(addprefix $(1)/,$(RTL))" SYNTH_RTL="$(call drill_synth_rtl,$(1))" \
	    || $(call drill_overflow,$(1))
	$(MAKE) finish BUILD=$(1) RTL="$(addprefix $(1)/,$(RTL))" SYNTH_RTL="$(call drill_synth_rtl,$(1))"
endef

# $(call drill_overflow,FOLDER)
#
# The flow stops a build whose global route leaves any overflow on the die.
# A faulted base can keep a track or two of it at the pins along the south
# edge (register port, residual SRAMs), which the detailed router clears,
# while the window network's own target holds.
# Such a base goes on to the finish stage with the miss written down in
# reports/congestion_waived.txt; a larger overflow, or a miss over the
# window network, still stops it.
DRILL_BASE_OVERFLOW := 2
drill_overflow = { overflow=$$(sed -n 's/^Overflow over the whole die, M2 to M7: \([0-9]*\) tracks$$/\1/p' \
	    $(1)/reports/congestion_8_groute.txt); \
	grep -q '^congestion: 0 layers miss' $(1)/logs/congestion.log && [ -n "$$overflow" ] \
	    && [ "$$overflow" -le $(DRILL_BASE_OVERFLOW) ] && [ -f $(1)/8_groute.odb ] \
	    && echo "drill base: $$overflow tracks of global route overflow outside the window network, \
	left to the detailed router" | tee $(1)/reports/congestion_waived.txt && touch $(1)/route_global.done; }

# -----------------------------------------------------------------------------
# ECO stage
# -----------------------------------------------------------------------------

# $(call drill_eco,BASE_FOLDER,ECO_FOLDER,BASE_RTL_FOLDER,PATCH)
#
# 1. The patch goes onto a copy of the base's RTL, with a design.json that
#    names the copy, for sign-off.
# 2. The changed RTL is synthesized onto the spare cells' kinds alone, for
#    mapping. The kinds are read from the base's DEF.
# 3. The mapper compares the mapping netlist with the base's final netlist
#    and writes the pin edits on real spare cells. The same change is made
#    to the base's synthesized netlist, which sign-off's equivalence check
#    reads as the design's synthesis: a new synthesis of the changed RTL
#    would restructure logic that the layout keeps.
# 4. Each round of the layout stage applies edits, routes the touched nets
#    and times the result. A spare flop that misses hold gets spare delay
#    cells in the next round, up to ECO_ROUNDS rounds in all.
# 5. The final netlist is compared with the mapping netlist once more, and
#    the GDS is merged as in the finish stage.
define drill_eco
	rm -rf $(2)
	mkdir -p $(2)/logs $(2)/map/synth
	cp -r $(3) $(2)/rtl
	patch -p1 -d $(2) < $(4)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	    json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(2)

	IREC_SYNTH_CELLS="$$(sed -n 's/^ *- spare_[0-9]*_[0-9]*_[a-z0-9]* \([A-Za-z0-9_]*\) .*/\1/p' $(1)/final/irec.def \
	    | sort -u | grep -v -E '^($(SPARE_SKIP))' | tr '\n' ' ')" \
	    $(call run_synthesis,$(2)/map/synth,$(FUNC_SDC),$(call drill_synth_rtl,$(2))) > $(2)/logs/map_synth.log 2>&1

	python3 scripts/eco_map.py --base $(1)/final/irec.v --new $(2)/map/synth/irec.v \
	    --def $(1)/final/irec.def --out $(2)/map 2>&1 | tee $(2)/logs/map.log
	python3 scripts/eco_synth.py --base $(1)/synth/irec.v --new $(2)/map/synth/irec.v \
	    --out $(2)/synth_eco/irec.v 2>&1 | tee $(2)/logs/eco_synth.log

	cp $(2)/map/edits.txt $(2)/eco_round1.txt
	@round=1; start=$(1)/final/irec.odb; \
	while [ $$round -le $(ECO_ROUNDS) ]; do \
	    ECO_ROUND=$$round ECO_START=$$start ECO_EDITS=$(2)/eco_round$$round.txt IREC_BUILD=$(2) \
	        $(call run_layout,flow/eco_metal.tcl) > $(2)/logs/eco_round$$round.log 2>&1 \
	        || { tail -n 20 $(2)/logs/eco_round$$round.log; exit 1; }; \
	    grep '^eco_metal:' $(2)/logs/eco_round$$round.log; \
	    start=$(2)/eco_round$$round.odb; round=$$((round + 1)); \
	    if ! grep -q '^connect' $(2)/eco_round$$round.txt; then break; fi; \
	    if [ $$round -gt $(ECO_ROUNDS) ]; then echo "eco: hold still missed after $(ECO_ROUNDS) rounds" >&2; exit 1; fi; \
	done

	python3 scripts/eco_map.py --base $(2)/final/irec.v --new $(2)/map/synth/irec.v --out $(2)/map \
	    --check $(2)/map/edits.json 2>&1 | tee -a $(2)/logs/map.log
	$(PYTHON_EXE) flow/gds_merge.py $(2)/final/irec.def $(KLAYOUT_TECH) $(2)/final/irec.gds \
	    --lef $(TECH_LEF) $(LEF) --gds $(CELL_GDS) --allow-empty fakeram_256x128 > $(2)/logs/gds_merge.log 2>&1
	{ cat $(2)/map/report.txt; echo; cat $(2)/map/check.txt; \
	  cat $(1)/reports/congestion_waived.txt 2>/dev/null; for file in $(2)/reports/eco_round*.txt; do echo; echo "== $$file"; \
	    sed '/^Touched nets/,$$d' $$file; done; } > $(2)/report.txt
	@echo "eco: $(2)/report.txt"
endef

# -----------------------------------------------------------------------------
# Drills
# -----------------------------------------------------------------------------

# D1 flips METAL bit 0 on the release's own layout.
drill-d1:
	$(call drill_base,$(DRILLS)drill_d1/base,)
	$(MAKE) eco-d1

eco-d1:
	$(call drill_eco,$(DRILLS)drill_d1/base,$(DRILLS)drill_d1/eco,$(DRILLS)drill_d1/base/rtl,eco/d1.patch)

# D2 mends the realignment fault, whose base drops the picture number
# registers, with spare flops and gates.
drill-d2:
	$(call drill_base,$(DRILLS)drill_d2/base,tests/faults/picture_realign_removed.patch)
	$(MAKE) eco-d2

eco-d2:
	$(call drill_eco,$(DRILLS)drill_d2/base,$(DRILLS)drill_d2/eco,$(DRILLS)drill_d2/base/rtl,eco/d2.patch)

# D3 mends the late staging copy. D3_PATCH names the attempt.
D3_PATCH ?= eco/d3.patch

drill-d3:
	$(call drill_base,$(DRILLS)drill_d3/base,tests/faults/staging_copy_late.patch)
	$(MAKE) eco-d3

eco-d3:
	$(call drill_eco,$(DRILLS)drill_d3/base,$(DRILLS)drill_d3/eco,$(DRILLS)drill_d3/base/rtl,$(D3_PATCH))

endif
