# =============================================================================
# route_final.tcl     Global route of the repaired design
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
read_stage 8_repair
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The repaired design is routed in a session of its own. Routed in the
# session of the repair, every route after the first starts from the wires
# of the last, and on the outline of release 1.1 that kept one track of
# overflow at the pin edge of residual bank 2 through three routes, where a
# route of the saved design leaves none. A further route, which starts from
# the wires of this one, is kept for the few tracks beside the SRAM pins
# that a route can still leave now and then.
global_route -congestion_report_file $build/reports/congestion_8_groute.rpt
for {set pass 0} {$pass < 2 && [route_overflow] > 0} {incr pass} {
    global_route -congestion_report_file $build/reports/congestion_8_groute.rpt
}
puts "route_global: [route_overflow] tracks of overflow"

estimate_parasitics -global_routing
report_stage 8_groute
save_stage 8_groute
