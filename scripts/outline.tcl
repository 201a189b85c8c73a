# =============================================================================
# outline.tcl         Fixed outline against the outline rule
# =============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

# The scan netlist of the floorplan (OUTLINE_DB, by default the scan swap's
# database) gives both the cells for the rule and the fixed outline, which
# the floorplan applied.
set database [expr {[info exists ::env(OUTLINE_DB)] ? $::env(OUTLINE_DB) : "$build/3_scan.odb"}]
read_db $database

# Release 1.2 keeps release 1.1's outline, so the rule is applied to the
# scan netlist of release 1.1's RTL freeze (4b578e4), 13,668.2 um2 of cells
# and 9,831.4 um2 of SRAMs. The netlist read here is given beside it.
set frozen_area [expr {13668.2 + 9831.4}]

# A fault script of the expected-fail cases changes the outline first.
if {[info exists ::env(CHECK_FAULT)]} {
    source $::env(CHECK_FAULT)
}

# -----------------------------------------------------------------------------
# Rule and fixed outline
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set fixed_width  [expr {double([$die dx]) / $dbu}]
set fixed_height [expr {double([$die dy]) / $dbu}]

lassign [netlist_area] cell_area macro_area flop_count
set area [expr {$cell_area + $macro_area}]

lassign [outline_rule $frozen_area] rule_width rule_height
lassign [outline_rule $area] netlist_width netlist_height

puts [format "outline: %s, %d scan flops, cells %.1f um2, SRAMs %.1f um2" \
    [file tail $database] $flop_count $cell_area $macro_area]
puts [format "%-8s %9s %9s %10s %12s" "" width height area utilization]
foreach {name width height} [list rule $rule_width $rule_height fixed $fixed_width $fixed_height \
                                  netlist $netlist_width $netlist_height] {
    puts [format "%-8s %9.3f %9.3f %10.1f %11.1f%%" $name $width $height \
        [expr {$width * $height}] [expr {100.0 * $area / ($width * $height)}]]
}
puts "rule is that of the frozen netlist of release 1.1, netlist that of the netlist read here"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# One site or one row either way is within the rule, because the rounding
# to whole sites and rows can step over a boundary when the area moves by
# a few cells.
set width_sites [expr {($fixed_width  - $rule_width)  / $site_width}]
set height_rows [expr {($fixed_height - $rule_height) / $row_height}]
set failures 0
foreach {side steps unit} [list width $width_sites sites height $height_rows rows] {
    set verdict [expr {abs($steps) <= 1.0 + 1e-6 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%-5s outline %-6s fixed differs from the rule by %+.0f %s" $verdict $side $steps $unit]
}
puts "outline check: $failures failed"
if {$failures} {
    error "outline: the fixed outline is not the one that the rule gives for this netlist"
}
