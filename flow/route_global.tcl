# =============================================================================
# route_global.tcl    Global route and timing repair on its wires
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
read_stage 7_cts

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

global_route -congestion_report_file $build/reports/congestion_8_first.rpt
estimate_parasitics -global_routing
report_stage 8_first

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_limits
repair_timing -setup
repair_hold -1
detailed_placement
check_placement

# The repaired design is routed afresh by route_final.tcl in a session of
# its own.
save_stage 8_repair
