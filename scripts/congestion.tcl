# =============================================================================
# congestion.tcl      Global route congestion over the window network
# =============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

# The stage comes from CONGESTION_STAGE. The report and the map for the
# picture go to the reports folder.
set stage  $::env(CONGESTION_STAGE)
set layers {M2 M3 M4 M5}
set limit  85.0

read_db $build/$stage.odb
routing_layers

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Region
# -----------------------------------------------------------------------------

# The floorplan's own region of the window network, read by name from the
# database. CONGESTION_REGION gives a box in um instead, for a layout made
# before the regions, so that it is measured over the same ground.
if {[info exists ::env(CONGESTION_REGION)]} {
    set boxes [list [lmap value $::env(CONGESTION_REGION) { expr {round($value * $dbu)} }]]
    set source "box given by CONGESTION_REGION"
} else {
    set region [$block findRegion window]
    if {$region eq "NULL"} { error "congestion: $stage has no region named window" }
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set source "placement region window"
}
if {[llength $boxes] == 0} { error "congestion: the window region of $stage has no box" }

# -----------------------------------------------------------------------------
# Usage
# -----------------------------------------------------------------------------

# The grid's usage holds the routes, the blocked tracks and the share that
# the layer adjustment keeps back. A route with every net left out gives the
# last two alone, and a second one with no adjustment the blocked tracks
# alone. Demand is the routes' tracks, and the full capacity the tracks that
# no blockage or power strap takes, whatever the router keeps back.
set grid    [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows    [llength [$grid getGridY]]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} { lappend routing_layers $layer }
}

proc read_grid {array_name kind} {
    upvar $array_name values
    set grid [$::block getGCellGrid]
    foreach layer $::routing_layers {
        set name [$layer getName]
        for {set x 0} {$x < $::columns} {incr x} {
            for {set y 0} {$y < $::rows} {incr y} {
                set values($name,$x,$y) [$grid get$kind $layer $x $y]
            }
        }
    }
}

read_grid capacity Capacity
read_grid usage    Usage

global_route -skip_large_fanout_nets 0 -allow_congestion
read_grid kept_back Usage

set_global_routing_layer_adjustment M2-M7 0.0
global_route -skip_large_fanout_nets 0 -allow_congestion
read_grid blocked Usage

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

file mkdir $build/reports
set report_file $build/reports/congestion_$stage.txt
set report [open $report_file w]
proc line {text} {
    puts $text
    puts $::report $text
}

# Gcells whose centre lies in one of the region's boxes
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die    [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set region_cells {}
for {set x 0} {$x < $columns} {incr x} {
    set centre_x [expr {([lindex $grid_x $x] + [lindex $grid_x [expr {$x + 1}]]) / 2.0}]
    for {set y 0} {$y < $rows} {incr y} {
        set centre_y [expr {([lindex $grid_y $y] + [lindex $grid_y [expr {$y + 1}]]) / 2.0}]
        foreach box $boxes {
            lassign $box x_low y_low x_high y_high
            if {$centre_x >= $x_low && $centre_x < $x_high && $centre_y >= $y_low && $centre_y < $y_high} {
                lappend region_cells [list $x $y $centre_x $centre_y]
                break
            }
        }
    }
}
if {[llength $region_cells] == 0} { error "congestion: no gcell in the window region of $stage" }

line "Global route congestion over the window network, stage $stage"
line "Region: $source, [llength $region_cells] gcells in"
foreach box $boxes {
    line [format "  (%.1f, %.1f) to (%.1f, %.1f) um" {*}[lmap value $box { expr {$value / double($dbu)} }]]
}
line "Demand is the routes' tracks. Capacity is every track that no blockage or"
line "power strap takes, before the router's layer adjustment. Overflow counts"
line "the router's own tracks over its adjusted capacity."
line ""
line [format "%-6s %9s %9s %7s %9s %7s %-14s %9s %8s" \
    layer capacity demand share overflow worst "at (um)" over_$limit% verdict]
set misses 0
foreach name $layers {
    set total_capacity 0.0
    set total_demand   0.0
    set overflow       0.0
    set hot            0
    set counted        0
    set worst          0.0
    set worst_at       {0 0}
    foreach cell $region_cells {
        lassign $cell x y centre_x centre_y
        set full   [expr {$capacity($name,$x,$y) - $blocked($name,$x,$y)}]
        set demand [expr {$usage($name,$x,$y) - $kept_back($name,$x,$y)}]
        if {$usage($name,$x,$y) > $capacity($name,$x,$y)} {
            set overflow [expr {$overflow + $usage($name,$x,$y) - $capacity($name,$x,$y)}]
        }
        if {$full <= 0} continue
        set total_capacity [expr {$total_capacity + $full}]
        set total_demand   [expr {$total_demand + $demand}]
        set share [expr {100.0 * $demand / $full}]
        if {$share > $worst} {
            set worst $share
            set worst_at [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
        }
        if {$share > $limit} { incr hot }
        incr counted
    }
    if {$counted == 0} { error "congestion: $name has no free track in the window region" }
    set share [expr {100.0 * $total_demand / $total_capacity}]
    set verdict [expr {$overflow == 0 && $share <= $limit ? "PASS" : "MISS"}]
    if {$verdict eq "MISS"} { incr misses }
    line [format "%-6s %9.0f %9.0f %6.1f%% %9.0f %6.1f%% %-14s %8.2f%% %8s" $name $total_capacity $total_demand \
        $share $overflow $worst [format "(%.1f, %.1f)" {*}$worst_at] [expr {100.0 * $hot / $counted}] $verdict]
}

# Overflow over the whole die, which must also be none before detailed
# routing.
set die_overflow 0.0
foreach layer $routing_layers {
    set name [$layer getName]
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            if {$usage($name,$x,$y) > $capacity($name,$x,$y)} {
                set die_overflow [expr {$die_overflow + $usage($name,$x,$y) - $capacity($name,$x,$y)}]
            }
        }
    }
}
line ""
line [format "Overflow over the whole die, M2 to M7: %.0f tracks" $die_overflow]
line ""
line "worst is the fullest gcell and over_$limit% the share of gcells fuller than $limit%."
line "The target is no overflow and a share of at most $limit% of the region's"
line "capacity on each layer."
close $report

# -----------------------------------------------------------------------------
# Map for the picture
# -----------------------------------------------------------------------------

# One line a gcell and layer, with capacity and demand as above, and the
# bounding box of the region on the first line.
set x_min [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
set map [open $build/reports/congestion_$stage.map w]
puts $map "region $x_min $y_min $x_max $y_max"
foreach layer $routing_layers {
    set name [$layer getName]
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set full [expr {$capacity($name,$x,$y) - $blocked($name,$x,$y)}]
            if {$full <= 0} continue
            puts $map "$name $x $y $full [expr {$usage($name,$x,$y) - $kept_back($name,$x,$y)}]"
        }
    }
}
close $map
puts "congestion: $misses layers miss, report in $report_file"
if {$misses > 0 || $die_overflow > 0} {
    error "congestion: the global route of $stage misses its target"
}
