# =============================================================================
# Makefile            Build of irec from RTL to placed layout
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD     := build/flow
THREADS   := 8

include tools/tools.mk

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export IREC_BUILD   := $(BUILD)
export THREADS

RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis takes each metal revision bit as a kit tie cell, so that it stays
# a cell of its own that a metal-only change can rewire.
SYNTH_RTL := $(patsubst rtl/irec_metal_tie.sv,flow/cells/irec_metal_tie.v,$(RTL))
FUNC_SDC  := constraints/irec_func.sdc
SHIFT_SDC := constraints/irec_shift.sdc
LOGS     := $(BUILD)/logs
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LEF      := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

.PHONY: all synth floorplan place picture layout_picture early cts route_global route eco finish views signoff FORCE
all: place

# -----------------------------------------------------------------------------
# Stage stamps
# -----------------------------------------------------------------------------

# A stage's hash file is rewritten only when the content of its inputs
# changes, so make's date check follows content. Each hash takes in the hash
# of the stage before it.
define hash_inputs
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call layout_stage,NAME,SCRIPT)
define layout_stage
	$(call run_layout,$(2)) 2>&1 | tee $(LOGS)/$(1).log
	@touch $@
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(BUILD)/synth.done

$(BUILD)/synth.hash: $(SYNTH_RTL) $(FUNC_SDC) $(SYNTHESIS_SCRIPT) tools/tools.mk flow/unit_cells.tcl FORCE
	$(hash_inputs)

$(BUILD)/synth.done: $(BUILD)/synth.hash
	rm -f $(BUILD)/synth/run.json
	mkdir -p $(BUILD)/synth
	$(call run_synthesis,$(BUILD)/synth,$(FUNC_SDC),$(SYNTH_RTL)) 2>&1 | tee $(LOGS)/synth.log
	tclsh flow/unit_cells.tcl $(BUILD)/synth/irec.v $(LEF) | tee $(BUILD)/synth/cells_by_unit.txt
	@touch $@

# -----------------------------------------------------------------------------
# Floorplan, power grid, scan swap and spare cells
# -----------------------------------------------------------------------------

floorplan: $(BUILD)/spares.done

$(BUILD)/floorplan.hash: $(BUILD)/synth.hash $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl flow/pins_1_1.tcl FORCE
	$(hash_inputs)
$(BUILD)/floorplan.done: $(BUILD)/floorplan.hash $(BUILD)/synth.done
	$(call layout_stage,floorplan,flow/floorplan.tcl)

$(BUILD)/power.hash: $(BUILD)/floorplan.hash flow/power.tcl FORCE
	$(hash_inputs)
$(BUILD)/power.done: $(BUILD)/power.hash $(BUILD)/floorplan.done
	$(call layout_stage,power,flow/power.tcl)

$(BUILD)/scan_swap.hash: $(BUILD)/power.hash flow/scan_swap.tcl FORCE
	$(hash_inputs)
$(BUILD)/scan_swap.done: $(BUILD)/scan_swap.hash $(BUILD)/power.done
	$(call layout_stage,scan_swap,flow/scan_swap.tcl)

$(BUILD)/spares.hash: $(BUILD)/scan_swap.hash flow/spares.tcl FORCE
	$(hash_inputs)
$(BUILD)/spares.done: $(BUILD)/spares.hash $(BUILD)/scan_swap.done
	$(call layout_stage,spares,flow/spares.tcl)

# -----------------------------------------------------------------------------
# Placement and scan stitching
# -----------------------------------------------------------------------------

place: $(BUILD)/place_detail.done

$(BUILD)/place_global.hash: $(BUILD)/spares.hash flow/place_global.tcl flow/regions.tcl FORCE
	$(hash_inputs)
$(BUILD)/place_global.done: $(BUILD)/place_global.hash $(BUILD)/spares.done
	$(call layout_stage,place_global,flow/place_global.tcl)

$(BUILD)/scan_stitch.hash: $(BUILD)/place_global.hash flow/scan_stitch.tcl FORCE
	$(hash_inputs)
$(BUILD)/scan_stitch.done: $(BUILD)/scan_stitch.hash $(BUILD)/place_global.done
	$(call layout_stage,scan_stitch,flow/scan_stitch.tcl)

$(BUILD)/place_detail.hash: $(BUILD)/scan_stitch.hash flow/place_detail.tcl FORCE
	$(hash_inputs)
$(BUILD)/place_detail.done: $(BUILD)/place_detail.hash $(BUILD)/scan_stitch.done
	$(call layout_stage,place_detail,flow/place_detail.tcl)

# -----------------------------------------------------------------------------
# Reports of the placed design
# -----------------------------------------------------------------------------

picture: $(BUILD)/reports/6_place.png

$(BUILD)/reports/6_place.png: $(BUILD)/place_detail.done flow/picture.tcl
	PICTURE_DEF=$(BUILD)/6_place.def PICTURE_PNG=$@ $(call run_picture,flow/picture.tcl) 2>&1 | tee $(LOGS)/picture.log

# Small pictures of the final layout, the congestion and the placed units
# for the run records
layout_picture: runs/layout.png runs/congestion.png runs/floorplan.png

runs/layout.png: $(BUILD)/finish.done flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final/irec.def PICTURE_PNG=$@ PICTURE_WIDTH=500 \
	    $(call run_picture,flow/picture.tcl) 2>&1 | tee $(LOGS)/layout_picture.log

runs/floorplan.png: $(BUILD)/place_detail.done scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $(BUILD)/6_place.def $@ --lef $(LEF) 2>&1 | tee $(LOGS)/floorplan_picture.log

runs/congestion.png: $(BUILD)/route_global.done scripts/congestion_picture.tcl
	PICTURE_DEF=$(BUILD)/8_groute.def CONGESTION_MAP=$(BUILD)/reports/congestion_8_groute.map \
	    PICTURE_PNG=$@ PICTURE_WIDTH=500 \
	    $(call run_picture,scripts/congestion_picture.tcl) 2>&1 | tee $(LOGS)/congestion_small.log

# Constraints and taps of the placed design in every mode and corner.
early: $(BUILD)/place_detail.done
	signoff run signoff/irec.toml --early $(BUILD)/6_place.def --out $(BUILD)/early

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

cts: $(BUILD)/cts.done

$(BUILD)/cts.hash: $(BUILD)/place_detail.hash flow/cts.tcl scripts/clock_skew.tcl $(SHIFT_SDC) \
            constraints/irec_func_layout.sdc $(LAYOUT_HOOKS) FORCE
	$(hash_inputs)
$(BUILD)/cts.done: $(BUILD)/cts.hash $(BUILD)/place_detail.done
	$(call run_layout,flow/cts.tcl) 2>&1 | tee $(LOGS)/cts.log
	SKEW_STAGE=7_cts $(call run_layout,scripts/clock_skew.tcl) 2>&1 | tee $(LOGS)/clock_skew.log
	@touch $@

# -----------------------------------------------------------------------------
# Global route, congestion and its picture
# -----------------------------------------------------------------------------

route_global: $(BUILD)/route_global.done

$(BUILD)/route_global.hash: $(BUILD)/cts.hash flow/route_global.tcl flow/route_final.tcl \
                            scripts/congestion.tcl scripts/congestion_picture.tcl FORCE
	$(hash_inputs)
$(BUILD)/route_global.done: $(BUILD)/route_global.hash $(BUILD)/cts.done
	$(call run_layout,flow/route_global.tcl) 2>&1 | tee $(LOGS)/route_global.log
	$(call run_layout,flow/route_final.tcl) 2>&1 | tee $(LOGS)/route_final.log
	CONGESTION_STAGE=8_groute $(call run_layout,scripts/congestion.tcl) 2>&1 | tee $(LOGS)/congestion.log; \
	status=$$?; \
	PICTURE_DEF=$(BUILD)/8_groute.def CONGESTION_MAP=$(BUILD)/reports/congestion_8_groute.map \
	    PICTURE_PNG=$(BUILD)/reports/congestion_8_groute.png \
	    $(call run_picture,scripts/congestion_picture.tcl) 2>&1 | tee $(LOGS)/congestion_picture.log \
	    && exit $$status
	@touch $@

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

route: $(BUILD)/route_detail.done

$(BUILD)/route_detail.hash: $(BUILD)/route_global.hash flow/route_detail.tcl FORCE
	$(hash_inputs)
$(BUILD)/route_detail.done: $(BUILD)/route_detail.hash $(BUILD)/route_global.done
	$(call layout_stage,route_detail,flow/route_detail.tcl)

# -----------------------------------------------------------------------------
# ECO on the routed design
# -----------------------------------------------------------------------------

eco: $(BUILD)/eco.done

$(BUILD)/eco.hash: $(BUILD)/route_detail.hash flow/eco.tcl FORCE
	$(hash_inputs)
$(BUILD)/eco.done: $(BUILD)/eco.hash $(BUILD)/route_detail.done
	$(call layout_stage,eco,flow/eco.tcl)

# -----------------------------------------------------------------------------
# Filler, final files, GDS and keep-out check
# -----------------------------------------------------------------------------

finish: $(BUILD)/finish.done

$(BUILD)/finish.hash: $(BUILD)/eco.hash flow/finish.tcl flow/gds_merge.py scripts/check_keepout.py FORCE
	$(hash_inputs)
$(BUILD)/finish.done: $(BUILD)/finish.hash $(BUILD)/eco.done
	$(call run_layout,flow/finish.tcl) 2>&1 | tee $(LOGS)/finish.log
	$(PYTHON_EXE) flow/gds_merge.py $(BUILD)/final/irec.def $(KLAYOUT_TECH) $(BUILD)/final/irec.gds \
	    --lef $(TECH_LEF) $(LEF) --gds $(CELL_GDS) --allow-empty fakeram_256x128 2>&1 | tee $(LOGS)/gds_merge.log
	$(PYTHON_EXE) scripts/check_keepout.py $(BUILD)/final/irec.def $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(LEF) 2>&1 | grep -v '^Warning' | tee $(BUILD)/reports/keepout.txt
	cp $(BUILD)/reports/scan_chains_7_cts.txt $(BUILD)/final/scan_chains.txt
	@touch $@

# Worst setup paths of the final layout at SS, classed by unit
worst_paths: $(BUILD)/finish.done
	IREC_CORNER=slow PATHS_STAGE=final/irec PATHS_SPEF=$(BUILD)/final/irec.spef \
	    $(call run_layout,scripts/worst_paths.tcl) > $(LOGS)/worst_paths.log 2>&1
	cat $(BUILD)/reports/worst_paths_irec.txt

.PHONY: worst_paths

# Placed register arrays of the residual unit and reconstruction, by cluster,
# with the units at either end of each array's logic
register_arrays: $(BUILD)/place_detail.done
	ARRAYS_STAGE=6_place $(call run_layout,scripts/register_arrays.tcl) > $(LOGS)/register_arrays.log 2>&1
	@echo "register_arrays: $(BUILD)/reports/register_arrays_6_place.txt"

.PHONY: register_arrays

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

views: $(BUILD)/views.done

.PHONY: handoff

$(BUILD)/views.hash: $(BUILD)/finish.hash flow/views.tcl scripts/abstract_lef.py tools/tools.mk $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(hash_inputs)
$(BUILD)/views.done: $(BUILD)/views.hash $(BUILD)/finish.done
	rm -rf $(BUILD)/views
	mkdir -p $(BUILD)/views/raw
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(BUILD)/views/raw/irec_func_undriven.sdc
	IREC_CORNER=slow VIEW_SDC=$(BUILD)/views/raw/irec_func_undriven.sdc \
	    $(call run_layout,flow/views.tcl) 2>&1 | tee $(LOGS)/views_slow.log
	IREC_CORNER=fast VIEW_SDC=$(BUILD)/views/raw/irec_func_undriven.sdc \
	    $(call run_layout,flow/views.tcl) 2>&1 | tee $(LOGS)/views_fast.log
	cd $(BUILD)/views && mv irec.lef irec_ss.lib irec_ff.lib raw/
	$(call strip_view_header,$(BUILD)/views/raw/irec.lef) > $(BUILD)/views/raw/irec_plain.lef
	python3 scripts/abstract_lef.py $(BUILD)/views/raw/irec_plain.lef $(BUILD)/final/irec.def \
	    $(BUILD)/views/raw/irec_abstract.lef
	{ echo '# irec.lef            Abstract of irec, written by make views'; \
	  cat $(BUILD)/views/raw/irec_abstract.lef; } > $(BUILD)/views/irec.lef
	for corner in ss ff; do \
	    { echo "/* irec_$$corner.lib         Timing model of irec at $${corner^^}, written by make views */"; \
	      $(call strip_view_header,$(BUILD)/views/raw/irec_$$corner.lib); } > $(BUILD)/views/irec_$$corner.lib; \
	done
	cp $(BUILD)/final/irec.v $(BUILD)/final/irec.spef $(BUILD)/final/irec.gds $(BUILD)/views/
	@touch $@

# Hand-off SDCs of each mode at SS and FF
#
# The committed SDCs take their reference pins from the sign-off helper,
# which the SoC does not have, and sign-off resolves it for each mode and
# corner on its own extraction, so the register nearest the mean arrival
# differs between SS and FF. Each hand-off SDC is the committed one with the
# clock and reference pin that the sign-off run read (SIGNOFF_OUT) written
# out, so it loads alone and gives the budgets that were signed off.
SIGNOFF_OUT  ?= build/signoff/full
HANDOFF_SDCS := func_ss func_ff shift_ss shift_ff

.PHONY: handoff-sdc

handoff-sdc: $(BUILD)/views.done
	for view in $(HANDOFF_SDCS); do \
	    mode=$${view%_*}; tag=$${view#*_}; \
	    python3 scripts/handoff_sdc.py --sdc constraints/irec_$$mode.sdc --corner $${tag^^} \
	        --signed $(SIGNOFF_OUT)/timing/$$mode/$${tag^^}/effective.sdc \
	        --out $(BUILD)/views/irec_$$view.sdc || exit 1; \
	done

# The committed views, which sign-off compares with the ones just built
handoff: $(BUILD)/views.done
	mkdir -p views
	cp $(BUILD)/views/irec.lef $(BUILD)/views/irec_ss.lib $(BUILD)/views/irec_ff.lib views/

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Sign-off judges the committed tree, so it refuses local changes to tracked
# files and builds everything anew, ECO included. The run's figures go to
# runs/signoff.csv. The project's own checks of the final design follow: the
# skew at the port registers on the extracted wires, the SLVT share, the
# hand-off views and SDCs as the SoC reads them, the scan shift through
# every chain, and no unknown control output after reset. Congestion and
# the keep-out are checked by the flow itself. Every step runs, and the
# target fails if any one does. The sign-off tool takes 4 cores to stay
# within the machine's memory.
SIGNOFF_JOBS := 4

signoff:
	@if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
	    echo "make signoff: tracked files have local changes; commit them first" >&2; exit 1; \
	fi
	rm -rf $(BUILD)
	$(MAKE) views
	@status=0; \
	signoff run signoff/irec.toml --out build/signoff/full --record -j $(SIGNOFF_JOBS) || status=1; \
	SKEW_STAGE=final/irec SKEW_PARASITICS=$(BUILD)/final/irec.spef \
	    $(call run_layout,scripts/clock_skew.tcl) > $(LOGS)/clock_skew_final.log 2>&1 || status=1; \
	grep -q '^clock_skew: 0 misses' $(LOGS)/clock_skew_final.log || status=1; \
	python3 scripts/check_slvt.py $(BUILD)/final/irec.def || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) handoff-sdc check-handoff-sdc || status=1; \
	$(MAKE) scanshift fourstate PLACED_NETLIST=$(BUILD)/final/irec.v \
	    CHAIN_REPORT=$(BUILD)/final/scan_chains.txt || status=1; \
	cat $(BUILD)/reports/congestion_8_groute.txt $(BUILD)/reports/keepout.txt \
	    $(BUILD)/reports/clock_skew_final_irec.txt; \
	exit $$status

FORCE:

include checks.mk

# Metal-only ECO drills (make drill-d1 to drill-d3) and the fixability of
# the planted faults (make fixability)
include eco.mk
include fixability.mk
