# =============================================================================
# eco.tcl             Last timing and electrical repair on the routed design
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
read_stage 9_route
read_spef $build/9_route.spef

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Violations on extracted wires
# -----------------------------------------------------------------------------

proc violations {} {
    set found 0
    foreach side {max min} {
        with_output_to_variable text [list report_worst_slack -$side -digits 3]
        if {[regexp {(-?[0-9.]+)\s*$} $text -> slack] && $slack < 0.0} { set found 1 }
    }
    report_limits $::build/reports/10_before.electrical
    set handle [open $::build/reports/10_before.electrical]
    if {[regexp {VIOLATED} [read $handle]]} { set found 1 }
    close $handle
    return $found
}

report_stage 10_before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Only cells that repair adds, resizes or moves change, and only their nets
# are routed again. Each cell's master and place are noted first.
if {[violations]} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental
    repair_limits
    repair_timing -setup
    repair_hold 0
    detailed_placement
    check_placement

    set changed 0
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    puts "eco: $changed cells added, resized or moved"

    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -output_drc           $build/reports/eco_drc.rpt \
        -verbose              1
} else {
    puts "eco: no setup, hold, slew, capacitance or fanout violation to repair"
}

# -----------------------------------------------------------------------------
# Setup margin by threshold
# -----------------------------------------------------------------------------

# Repair stops once its own estimate meets the clock, so the routed setup
# slack landed anywhere from +12 to +18 ps between runs of one RTL. Cells on
# the paths under 25 ps change threshold flavour only, which keeps their
# footprint and pins, so no wire is routed again.
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_timing -setup -setup_margin 25 -sequence vt_swap
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [[$inst getMaster] getName]
    if {![dict exists $masters $name]} { error "eco: threshold swap added $name" }
    set was [dict get $masters $name]
    if {$was eq $now} continue
    if {[regsub {_(L|R|SL)$} $was {}] ne [regsub {_(L|R|SL)$} $now {}]} {
        error "eco: threshold swap resized $name from $was to $now"
    }
    incr swapped
}
puts "eco: $swapped cells changed threshold flavour"

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 10_eco

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef
read_spef $build/10_eco.spef
report_stage 10_eco
report_limits $build/reports/10_eco.electrical
