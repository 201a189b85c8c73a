# =============================================================================
# tools.mk            Tool commands behind each flow step
# =============================================================================

# Layout platform, read by every stage
FLOW_HOME ?= /opt/orfs/flow

# $(call run_synthesis,OUT_DIR,SDC,RTL_FILES)
run_synthesis = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3)

# $(call run_layout,SCRIPT)
run_layout = laypnr -exit $(1)

# Options of the layout tool that OpenROAD's commands lack, read by every
# layout script.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call run_picture,SCRIPT)
run_picture = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1)

# $(call run_netlist_timing,SCRIPT)
#
# The timer alone, on a netlist and Liberty, as the SoC reads the hand-off
run_netlist_timing = sta -no_init -exit $(1)

SYNTHESIS_SCRIPT := tools/synth.tcl

# $(call strip_view_header,IN)
#
# Writes a view without the layout tool's own header and notes, so that the
# committed views name no tool.
strip_view_header = sed -e '/^\# generated-by: /d' -e '/^\/\* generated-by: .*\*\/$$/d' \
                        -e '/Early times stand in the groups with an sdf_cond/d' $(1)
