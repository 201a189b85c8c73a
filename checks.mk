# =============================================================================
# checks.mk           Continuous integration and the project's own checks
# =============================================================================

CHECKS         = $(BUILD)/checks
CASES          = tests/cases/checks
CASE_LOGS      = $(CHECKS)/cases
PLACED_DEF     = $(BUILD)/6_place.def
PLACED_DB      = $(BUILD)/6_place.odb
PLACED_NETLIST = $(BUILD)/netlist/6_place.v
CHAIN_REPORT   = $(BUILD)/reports/scan_chains.txt
CI_JOBS       ?= $(shell nproc)
SIM_TIMEOUT    = timeout 900

include tools/equivalence.mk
include tools/simulate.mk

.PHONY: ci signoff-function check-placed check-floorplan check-slvt check-views check-handoff-sdc netlist \
        fourstate fourstate-rtl fourstate-netlist scanshift check-cases check-bench-cases bench-probes \
        check-outline unit-write-queue unit-revision unit-counts revision-netlist

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Each step runs in its own make call, side by side with the others, with
# its own log and result line, so that one failure does not stop the
# others. Steps after the placement wait for it and are reported as failed,
# not run, when it fails.
CI_LOGS          = $(BUILD)/ci
CI_STEPS         = signoff-function bench-probes check-bench-cases unit-write-queue unit-revision unit-counts \
                   unit-control unit-periphery unit-prediction place \
                   check-placed equivalence-placed early check-floorplan check-outline check-slvt \
                   fourstate scanshift check-cases
CI_AFTER_LAYOUT  = check-placed equivalence-placed early check-floorplan check-outline check-slvt \
                   fourstate scanshift check-cases
CI_NETLIST_STEPS = equivalence-placed fourstate scanshift

# Threads of the side-by-side steps
#
# The shares keep the 15 cores busy with little oversubscription. While the
# placement runs, the function sign-off takes 7 cores, the placement its 8
# in global and detailed placement (under a minute), and the testbench and
# unit test builds 2 each. After it, early sign-off takes one core for each
# of its six modes and corners for about a minute and then one, and the
# equivalence proof 4 for about a minute, beside the function sign-off and
# the testbench build. The testbench build compiles one large file for most
# of its time, so more jobs do not shorten it.
#
# The control, periphery and prediction unit tests start when the
# equivalence proof ends. Early sign-off is down to one core by then, and
# the three tests take 2 cores each beside the function sign-off and the
# testbench build.
CI_FUNCTION_JOBS       = 7
CI_BENCH_JOBS          = 2
CI_EQUIVALENCE_THREADS = 4
CI_UNIT_JOBS           = 2
CI_UNIT_STEPS          = unit-control unit-periphery unit-prediction

ci_options_signoff-function   = CI_JOBS=$(CI_FUNCTION_JOBS)
ci_options_bench-probes       = BENCH_JOBS=$(CI_BENCH_JOBS)
ci_options_check-bench-cases  = BENCH_JOBS=$(CI_BENCH_JOBS)
ci_options_equivalence-placed = THREADS=$(CI_EQUIVALENCE_THREADS)
ci_options_unit-control       = UNIT_JOBS=$(CI_UNIT_JOBS)
ci_options_unit-periphery     = UNIT_JOBS=$(CI_UNIT_JOBS)
ci_options_unit-prediction    = UNIT_JOBS=$(CI_UNIT_JOBS)

# Steps after the placement take its database as built. Every make call
# rehashes the stage inputs, and calls that did so side by side would race
# on the hash files and could start the layout again.
CI_PLACED = -o $(BUILD)/place_detail.done -o $(BUILD)/scan_swap.done

CI_STEP_TARGETS = $(addprefix ci-step-,$(CI_STEPS))

.PHONY: ci ci-netlist $(CI_STEP_TARGETS)

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	load_start=$$(cut -d ' ' -f 1-3 /proc/loadavg); \
	$(MAKE) --no-print-directory -j $(words $(CI_STEP_TARGETS) ci-netlist) CI_START=$$start $(CI_STEP_TARGETS); \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_LOGS)/$$step.result ]; then \
	        cat $(CI_LOGS)/$$step.result; \
	    else \
	        printf '%-6s %-18s %6s s  %6s s  %s\n' FAIL $$step - - "no result line"; \
	    fi; \
	done > $(CI_LOGS)/steps.txt; \
	for step in $(CI_STEPS); do \
	    if ! grep -q '^PASS' $(CI_LOGS)/$$step.result 2>/dev/null && [ -f $(CI_LOGS)/$$step.log ]; then \
	        echo; echo "ci: end of $(CI_LOGS)/$$step.log"; tail -n 40 $(CI_LOGS)/$$step.log; \
	    fi; \
	done; \
	passed=$$(grep -c '^PASS' $(CI_LOGS)/steps.txt); \
	failed=$$(grep -c -v '^PASS' $(CI_LOGS)/steps.txt); \
	echo; \
	printf '%-6s %-18s %8s  %8s  %s\n' Result Step Time Start Log; \
	cat $(CI_LOGS)/steps.txt; \
	[ -f $(CI_LOGS)/netlist.result ] && cat $(CI_LOGS)/netlist.result; \
	echo "ci: $$(( $$(date +%s) - start )) s in all" | tee -a $(CI_LOGS)/steps.txt; \
	echo "ci: load average $$load_start at the start, $$(cut -d ' ' -f 1-3 /proc/loadavg) at the end" \
	    | tee -a $(CI_LOGS)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_STEPS)) ]

# One step: its make call, then its result line with its time and its start
# after the start of CI. The recipe itself never fails, so that make goes on
# with the other steps.
$(CI_STEP_TARGETS): ci-step-%:
	@start=$$(date +%s); \
	log=$(CI_LOGS)/$*.log; \
	echo "ci: $* started"; \
	if $(if $(filter $*,$(CI_AFTER_LAYOUT)),! grep -q '^PASS' $(CI_LOGS)/place.result 2>/dev/null,false); then \
	    result=FAIL; note="not run, placement failed"; \
	elif $(if $(filter $*,$(CI_NETLIST_STEPS)),[ ! -f $(CI_LOGS)/netlist.passed ],false); then \
	    result=FAIL; note="not run, placed netlist failed, $(CI_LOGS)/netlist.log"; \
	elif $(MAKE) --no-print-directory -j1 -k $(if $(filter $*,$(CI_AFTER_LAYOUT)),$(CI_PLACED)) \
	        $(ci_options_$*) $* > $$log 2>&1; then \
	    result=PASS; note=$$log; \
	else \
	    result=FAIL; note=$$log; \
	fi; \
	printf '%-6s %-18s %6d s  %6d s  %s\n' $$result $* $$(( $$(date +%s) - start )) \
	    $$(( start - $(CI_START) )) "$$note" | tee $(CI_LOGS)/$*.result

# Order of the steps
#
# The testbench with probes is built once, in build/tb, and its bad-input
# case reuses that build. The placed netlist and the cell models are built
# once, before the steps that read them start side by side. When the netlist
# fails, the steps that simulate or prove it are reported as failed, not
# run, and the bad-input cases still run.
$(addprefix ci-step-,$(CI_AFTER_LAYOUT)): ci-step-place
$(addprefix ci-step-,$(CI_NETLIST_STEPS) check-cases): ci-netlist
ci-step-check-bench-cases: ci-step-bench-probes
$(addprefix ci-step-,$(CI_UNIT_STEPS)): ci-step-equivalence-placed

ci-netlist: ci-step-place
	@if grep -q '^PASS' $(CI_LOGS)/place.result 2>/dev/null; then \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -j1 -k $(CI_PLACED) $(PLACED_NETLIST) $(CELL_MODELS) \
	            > $(CI_LOGS)/netlist.log 2>&1; then \
	        touch $(CI_LOGS)/netlist.passed; result=built; \
	    else \
	        result=failed; \
	    fi; \
	    echo "ci: placed netlist and cell models $$result in $$(( $$(date +%s) - start )) s," \
	        "$(CI_LOGS)/netlist.log" | tee $(CI_LOGS)/netlist.result; \
	fi

# -----------------------------------------------------------------------------
# Function: design description, testbench, coverage and mutants
# -----------------------------------------------------------------------------

signoff-function:
	signoff run signoff/irec.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff_function

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------

# Constraints of both modes against the placed database, legal cells and
# macros, every supply pin on the grid, and no cell without a load
check-placed: $(BUILD)/place_detail.done
	mkdir -p $(CHECKS)
	@status=0; \
	CHECK_DB=$(PLACED_DB) CHECK_SDC=constraints/irec_func.sdc \
	    $(call run_layout,scripts/check_placed.tcl) 2>&1 | tee $(CHECKS)/check_placed_func.log || status=1; \
	CHECK_DB=$(PLACED_DB) CHECK_SDC=constraints/irec_shift.sdc \
	    $(call run_layout,scripts/check_placed.tcl) 2>&1 | tee $(CHECKS)/check_placed_shift.log || status=1; \
	exit $$status

check-floorplan: $(BUILD)/place_detail.done
	mkdir -p $(CHECKS)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --chains $(CHAIN_REPORT) | tee $(CHECKS)/check_floorplan.log

# The fixed outline against the rule for the frozen scan netlist of release
# 1.1, whose outline release 1.2 keeps, with the netlist's own rule beside it.
check-outline: $(BUILD)/scan_swap.done
	mkdir -p $(CHECKS)
	$(call run_layout,scripts/outline.tcl) 2>&1 | tee $(CHECKS)/check_outline.log

check-slvt: $(BUILD)/place_detail.done
	mkdir -p $(CHECKS)
	python3 scripts/check_slvt.py $(PLACED_DEF) | tee $(CHECKS)/check_slvt.log

# The hand-off views as the SoC reads them, after the final clock report
check-views: $(BUILD)/views.done
	python3 scripts/read_views.py --lef $(BUILD)/views/irec.lef --def $(BUILD)/final/irec.def \
	    --slow $(BUILD)/views/irec_ss.lib --fast $(BUILD)/views/irec_ff.lib --sdc $(FUNC_SDC) \
	    --skew $(BUILD)/reports/clock_skew_final_irec.txt --config signoff/irec.toml | tee $(BUILD)/reports/views.txt

# Hand-off SDCs loaded alone on the hand-off netlist, each compared with
# the constraints that the sign-off run read at its mode and corner.
# Release 1.2's hand-off, which sourced the sign-off helper, must then fail.
# This needs a sign-off run, so it runs in make signoff and not in CI.
HANDOFF_SDC_CHECK = python3 scripts/check_handoff_sdc.py --jobs 4 --loader '$(call run_netlist_timing,)' \
                        --netlist $(BUILD)/views/irec.v --signed $(SIGNOFF_OUT)/timing
HANDOFF_SDC_VIEWS = $(foreach view,$(HANDOFF_SDCS),--handoff $(subst _, ,$(view)) $(BUILD)/views/irec_$(view).sdc)

check-handoff-sdc: $(BUILD)/views.done
	mkdir -p $(CHECKS)
	$(HANDOFF_SDC_CHECK) --out $(CHECKS)/handoff_sdc $(HANDOFF_SDC_VIEWS) | tee $(CHECKS)/check_handoff_sdc.log
	$(call expect_fail,handoff_sdc_release_1_2,FAIL  handoff_sdc_release_1_2.sdc source line,$(HANDOFF_SDC_CHECK) \
	    --out $(CASE_LOGS)/handoff_sdc --handoff func ss $(CASES)/handoff_sdc_release_1_2.sdc)

netlist: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(BUILD)/place_detail.done scripts/placed_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$@ $(call run_layout,scripts/placed_netlist.tcl) 2>&1 | tee $(LOGS)/netlist.log

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

# The kit has behavioural models of its RVT cells only. LVT and SLVT cells
# have the same function, so their models are copies under their own names.
CELL_FAMILIES = AO INVBUF OA SEQ SIMPLE
CELL_MODELS   = $(foreach vt,L R SL,$(foreach family,$(CELL_FAMILIES),$(CHECKS)/cells/$(family)_$(vt).v))
NETLIST_FILES = $(CELL_MODELS) tb/models/fakeram_256x128.sv $(PLACED_NETLIST)

$(CHECKS)/cells/%.v:
	mkdir -p $(@D)
	family=$(firstword $(subst _, ,$*)); flavour=$(lastword $(subst _, ,$*)); \
	sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	    $$(ls $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$${family}_RVT_*.v) > $@

# No control output of the top is unknown after reset, in the RTL and in the
# placed netlist
fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	mkdir -p $(CHECKS)
	$(SIM_TIMEOUT) $(call run_simulation,fourstate_tb,tb/models/*.sv $(RTL) tests/fourstate/fourstate_tb.sv) \
	    2>&1 | tee $(CHECKS)/fourstate_rtl.log
	grep -q '^fourstate: PASS' $(CHECKS)/fourstate_rtl.log

fourstate-netlist: $(PLACED_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS)
	$(SIM_TIMEOUT) $(call run_netlist_simulation,fourstate_tb,$(NETLIST_FILES) tests/fourstate/fourstate_tb.sv) \
	    2>&1 | tee $(CHECKS)/fourstate_netlist.log
	grep -q '^fourstate: PASS' $(CHECKS)/fourstate_netlist.log

# Flush and compare through every chain of the stitched netlist
scanshift: $(PLACED_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS)
	$(SIM_TIMEOUT) $(call run_netlist_simulation,scanshift_tb,$(NETLIST_FILES) tests/scanshift/scanshift_tb.sv,+chains=$(CHAIN_REPORT)) \
	    2>&1 | tee $(CHECKS)/scanshift.log
	grep -q '^scanshift: PASS' $(CHECKS)/scanshift.log

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# $(call expect_fail,NAME,PATTERN,COMMAND)
#
# Passes when COMMAND fails and its output holds PATTERN, the check that
# the bad input was made for.
define expect_fail
	@mkdir -p $(CASE_LOGS)
	@if ( $(3) ) > $(CASE_LOGS)/$(1).log 2>&1; then \
	    echo "FAIL  $(1): the check passed on a bad input"; exit 1; \
	elif grep -q -e '$(2)' $(CASE_LOGS)/$(1).log; then \
	    echo "PASS  $(1): $$(grep -m 1 -e '$(2)' $(CASE_LOGS)/$(1).log)"; \
	else \
	    echo "FAIL  $(1): failed without '$(2)', see $(CASE_LOGS)/$(1).log"; exit 1; \
	fi
endef

# $(call expect_pass,NAME,COMMAND)
define expect_pass
	@mkdir -p $(CASE_LOGS)
	@if ( $(2) ) > $(CASE_LOGS)/$(1).log 2>&1; then \
	    echo "PASS  $(1): the check passed"; \
	else \
	    echo "FAIL  $(1): the check failed on a good input, see $(CASE_LOGS)/$(1).log"; exit 1; \
	fi
endef

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --chains $(CASES)/floorplan_chains.txt
PLACED_CHECK    = CHECK_DB=$(PLACED_DB) CHECK_SDC=constraints/irec_func.sdc $(call run_layout,scripts/check_placed.tcl)
FAULT_RTL       = $(CASE_LOGS)/rtl_no_reset

FLOORPLAN_CASES = good keepout_cell keepout_row keepout_blockage pin_side macro_orientation \
                  broken_chain chain_clock upper_layer utilization chains_swapped flow_layers
OTHER_CASES     = slvt_good slvt_over placed_unmatched placed_unclocked placed_macro_overlap \
                  placed_open_supply placed_unloaded placed_spare_untied fourstate_no_reset scanshift_skip_flop \
                  views_good views_keepout views_late outline_one_site outline_two_rows

check-cases: $(addprefix case-floorplan-,$(FLOORPLAN_CASES)) $(addprefix case-,$(OTHER_CASES))

# Floorplan and scan targets, on small DEFs
case-floorplan-good:
	$(call expect_pass,floorplan_good,$(FLOORPLAN_CHECK) $(CASES)/floorplan_good.def)
case-floorplan-keepout_cell:
	$(call expect_fail,floorplan_keepout_cell,FAIL  keep-out cells,$(FLOORPLAN_CHECK) $(CASES)/floorplan_keepout_cell.def)
case-floorplan-keepout_row:
	$(call expect_fail,floorplan_keepout_row,FAIL  keep-out rows,$(FLOORPLAN_CHECK) $(CASES)/floorplan_keepout_row.def)
case-floorplan-keepout_blockage:
	$(call expect_fail,floorplan_keepout_blockage,FAIL  keep-out M3 blockage,$(FLOORPLAN_CHECK) $(CASES)/floorplan_keepout_blockage.def)
case-floorplan-pin_side:
	$(call expect_fail,floorplan_pin_side,FAIL  pin edges,$(FLOORPLAN_CHECK) $(CASES)/floorplan_pin_side.def)
case-floorplan-macro_orientation:
	$(call expect_fail,floorplan_macro_orientation,FAIL  u_res_bank banks mirrored,$(FLOORPLAN_CHECK) $(CASES)/floorplan_macro_orientation.def)
case-floorplan-broken_chain:
	$(call expect_fail,floorplan_broken_chain,FAIL  scan chains,$(FLOORPLAN_CHECK) $(CASES)/floorplan_broken_chain.def)
case-floorplan-chain_clock:
	$(call expect_fail,floorplan_chain_clock,FAIL  chain clocks,$(FLOORPLAN_CHECK) $(CASES)/floorplan_chain_clock.def)
case-floorplan-upper_layer:
	$(call expect_fail,floorplan_upper_layer,FAIL  signal wires,$(FLOORPLAN_CHECK) $(CASES)/floorplan_upper_layer.def)
case-floorplan-utilization:
	$(call expect_fail,floorplan_utilization,FAIL  utilization,$(FLOORPLAN_CHECK) $(CASES)/floorplan_utilization.def)
case-floorplan-chains_swapped:
	$(call expect_fail,floorplan_chains_swapped,FAIL  chain report,python3 scripts/check_floorplan.py --chains $(CASES)/floorplan_chains_swapped.txt $(CASES)/floorplan_good.def)
case-floorplan-flow_layers:
	$(call expect_fail,floorplan_flow_layers,FAIL  routing layer setting,$(FLOORPLAN_CHECK) --flow $(CASES)/flow_upper_layer $(CASES)/floorplan_good.def)

# SLVT share
case-slvt_good:
	$(call expect_pass,slvt_good,python3 scripts/check_slvt.py $(CASES)/floorplan_good.def)
case-slvt_over:
	$(call expect_fail,slvt_over,FAIL  SLVT share,python3 scripts/check_slvt.py $(CASES)/slvt_over.def)

# Placed design, damaged by a fault script or read with a bad constraint
case-placed_unmatched: $(BUILD)/place_detail.done
	$(call expect_fail,placed_unmatched,FAIL  constraints,CHECK_DB=$(PLACED_DB) CHECK_SDC=$(CASES)/placed_unmatched.sdc $(call run_layout,scripts/check_placed.tcl))
case-placed_unclocked: $(BUILD)/place_detail.done
	$(call expect_fail,placed_unclocked,FAIL  timing setup,CHECK_FAULT=$(CASES)/placed_unclocked.tcl $(PLACED_CHECK))
case-placed_macro_overlap: $(BUILD)/place_detail.done
	$(call expect_fail,placed_macro_overlap,FAIL  macro,CHECK_FAULT=$(CASES)/placed_macro_overlap.tcl $(PLACED_CHECK))
case-placed_open_supply: $(BUILD)/place_detail.done
	$(call expect_fail,placed_open_supply,FAIL  supply pins,CHECK_FAULT=$(CASES)/placed_open_supply.tcl $(PLACED_CHECK))
case-placed_unloaded: $(BUILD)/place_detail.done
	$(call expect_fail,placed_unloaded,unloaded flip-flop:,CHECK_FAULT=$(CASES)/placed_unloaded.tcl $(PLACED_CHECK))
case-placed_spare_untied: $(BUILD)/place_detail.done
	$(call expect_fail,placed_spare_untied,unloaded other cell: spare_,CHECK_FAULT=$(CASES)/placed_spare_untied.tcl $(PLACED_CHECK))

# Outline rule, on the scan netlist with its outline moved off the rule
OUTLINE_CHECK = $(call run_layout,scripts/outline.tcl)
case-outline_one_site: $(BUILD)/scan_swap.done
	$(call expect_pass,outline_one_site,CHECK_FAULT=$(CASES)/outline_one_site.tcl $(OUTLINE_CHECK))
case-outline_two_rows: $(BUILD)/scan_swap.done
	$(call expect_fail,outline_two_rows,FAIL  outline height,CHECK_FAULT=$(CASES)/outline_two_rows.tcl $(OUTLINE_CHECK))

# Hand-off views, small abstracts and timing models
VIEWS_CASE = python3 scripts/read_views.py --def $(CASES)/floorplan_good.def --sdc $(FUNC_SDC) \
                 --skew $(CASES)/views_skew.txt --config signoff/irec.toml
case-views_good:
	$(call expect_pass,views_good,$(VIEWS_CASE) --lef $(CASES)/views_good.lef \
	    --slow $(CASES)/views_good.lib --fast $(CASES)/views_good.lib)
case-views_keepout:
	$(call expect_fail,views_keepout,FAIL  keep-out,$(VIEWS_CASE) --lef $(CASES)/views_keepout.lef \
	    --slow $(CASES)/views_good.lib --fast $(CASES)/views_good.lib)
case-views_late:
	$(call expect_fail,views_late,FAIL  port desc_valid,$(VIEWS_CASE) --lef $(CASES)/views_good.lef \
	    --slow $(CASES)/views_late.lib --fast $(CASES)/views_late.lib)

# Four-state simulation of RTL with one control flop left without reset
case-fourstate_no_reset:
	$(call expect_fail,fourstate_no_reset,fourstate: FAIL,rm -rf $(FAULT_RTL) && mkdir -p $(FAULT_RTL) && cp -r rtl $(FAULT_RTL)/ && \
	    patch -p1 -d $(FAULT_RTL) < $(CASES)/fourstate_no_reset.patch && \
	    $(SIM_TIMEOUT) $(call run_simulation,fourstate_tb,tb/models/*.sv $(addprefix $(FAULT_RTL)/,$(RTL)) tests/fourstate/fourstate_tb.sv))

# Scan shift through a netlist whose chain 4 skips a flop
case-scanshift_skip_flop: $(BUILD)/place_detail.done $(CELL_MODELS)
	$(call expect_fail,scanshift_skip_flop,scanshift: FAIL,NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$(CASE_LOGS)/skip_flop.v \
	    CHECK_FAULT=$(CASES)/scanshift_skip_flop.tcl $(call run_layout,scripts/placed_netlist.tcl) && \
	    $(SIM_TIMEOUT) $(call run_netlist_simulation,scanshift_tb,$(CELL_MODELS) tb/models/fakeram_256x128.sv $(CASE_LOGS)/skip_flop.v tests/scanshift/scanshift_tb.sv,+chains=$(CHAIN_REPORT)))

# The testbench with its probes, every run, and the reference index probe
# with the allowed range narrowed to entries 0 to 193
bench-probes:
	tests/run_bench.sh

check-bench-cases: case-bench_index_range

case-bench_index_range:
	$(call expect_fail,bench_index_range,reference index 194,BENCH_LOGS=$(CASE_LOGS)/bench tests/run_bench.sh test=modes +index_high=193)

# Reconstruction's line buffer write queue held full at both lane counts,
# and the same test with one expected write changed, which must fail
unit-write-queue:
	$(MAKE) -C tests/unit/periphery write_queue_fault

# Control, periphery and prediction unit tests at both lane counts. The
# write queue test of the periphery runs in unit-write-queue.
UNIT_JOBS ?= 4

.PHONY: unit-control unit-periphery unit-prediction

unit-control:
	$(MAKE) -C tests/unit/control -j $(UNIT_JOBS) --output-sync=target THREADS=1

unit-periphery:
	$(MAKE) -C tests/unit/periphery -j $(UNIT_JOBS) --output-sync=target THREADS=1 \
	    TESTS="residual line_buffer registers skid_buffer"

unit-prediction:
	THREADS=$(UNIT_JOBS) tests/unit/prediction/run.sh

# REVISION read over the register port on the RTL, then the same test with
# METAL expected at 1, which must fail
REVISION_TB     = tests/unit/revision/revision_tb.sv
REVISION_METAL ?= 0

unit-revision:
	mkdir -p $(CHECKS)
	$(SIM_TIMEOUT) $(call run_simulation,revision_tb,tb/models/*.sv $(RTL) $(REVISION_TB)) \
	    2>&1 | tee $(CHECKS)/revision_rtl.log
	grep -q '^revision: PASS' $(CHECKS)/revision_rtl.log
	$(call expect_fail,revision_metal_one,METAL reads 0x00 (expected 0x01),$(SIM_TIMEOUT) \
	    $(call run_simulation,revision_tb,tb/models/*.sv $(RTL) $(REVISION_TB),+metal=1))

# PICTURES and CUS read while a stream is held, against the transfers
# counted at the ports, then on two copies of the RTL that count inside the
# stream buffers, which must fail
COUNTS_TB    = tests/unit/counts/counts_tb.sv
COUNTS_FAULT = $(CASE_LOGS)/rtl_counts

# $(call counts_on_patch,CASE)
counts_on_patch = rm -rf $(COUNTS_FAULT)_$(1) && mkdir -p $(COUNTS_FAULT)_$(1) && cp -r rtl $(COUNTS_FAULT)_$(1)/ && \
    patch -p1 -d $(COUNTS_FAULT)_$(1) < $(CASES)/$(1).patch && \
    $(SIM_TIMEOUT) $(call run_simulation,counts_tb,tb/models/*.sv $(addprefix $(COUNTS_FAULT)_$(1)/,$(RTL)) $(COUNTS_TB))

unit-counts:
	mkdir -p $(CHECKS)
	$(SIM_TIMEOUT) $(call run_simulation,counts_tb,tb/models/*.sv $(RTL) $(COUNTS_TB)) \
	    2>&1 | tee $(CHECKS)/counts_rtl.log
	grep -q '^counts: PASS' $(CHECKS)/counts_rtl.log
	$(call expect_fail,counts_pictures_in_buffer,PICTURES reads [0-9]* while,$(call counts_on_patch,counts_pictures_in_buffer))
	$(call expect_fail,counts_cus_in_buffer,CUS reads [0-9]* while,$(call counts_on_patch,counts_cus_in_buffer))

# The same read on a netlist, with the METAL value that its layout carries
revision-netlist: $(PLACED_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS)
	$(SIM_TIMEOUT) $(call run_netlist_simulation,revision_tb,$(NETLIST_FILES) $(REVISION_TB),+metal=$(REVISION_METAL)) \
	    2>&1 | tee $(CHECKS)/revision_netlist.log
	grep -q '^revision: PASS' $(CHECKS)/revision_netlist.log
