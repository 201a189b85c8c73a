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

# Scan links carry no logic, so their hold rests on the clock skew alone, and
# on them sign-off read FF hold up to 4.5 ps worse than the flow's own
# extraction. Each scan input under 10 ps gets one delay cell.
set delay_cell [get_lib_cells */HB1xp67_ASAP7_75t_R]
unset_dont_use $delay_cell
set padded 0
foreach pin [get_pins -hierarchical */SI] {
    if {[get_property $pin slack_min] >= 10.0} continue
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name scan_hold -net_name scan_hold
    incr padded
}
set_dont_use $delay_cell
puts "route_global: $padded scan inputs under 10 ps of hold padded"
detailed_placement
check_placement

# The repaired design is routed afresh by route_final.tcl in a session of
# its own.
save_stage 8_repair
