# =============================================================================
# spares.tcl          Spare cell islands and revision tie pairs
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_scan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Mix
# -----------------------------------------------------------------------------

# The kit has no two-input multiplexer, so AO22 with a spare inverter on the
# select stands in for one. The planted realignment fault's fix needs 12
# flops, 91 gates and up to 8 delay cells between x = 9 and 45 um, y = 90
# and 115 um, and its slowest cone runs through about 15 spare gates in one
# cycle. Islands in the west input zone therefore take SLVT gates and flops
# with stronger drives, on a grid of half the pitch, and hold at least twice
# each kind that the fix uses within 20 um. Delay cells stay RVT for hold.
# Columns: kind, standard and dense cell, standard count, dense count, fast
# cell, fast count.
set island_mix {
    inv   INVx1_ASAP7_75t_R     2  4  INVx2_ASAP7_75t_SL      4
    nand2 NAND2x1_ASAP7_75t_R   2  5  NAND2x1p5_ASAP7_75t_SL  4
    nor2  NOR2x1_ASAP7_75t_R    1  4  NOR2x1p5_ASAP7_75t_SL   3
    and2  AND2x2_ASAP7_75t_R    1  1  AND2x2_ASAP7_75t_SL     3
    or2   OR2x2_ASAP7_75t_R     1  1  OR2x2_ASAP7_75t_SL      2
    xor2  XOR2xp5_ASAP7_75t_R   1  1  XOR2x2_ASAP7_75t_SL     1
    xnor2 XNOR2xp5_ASAP7_75t_R  1  1  XNOR2x2_ASAP7_75t_SL    1
    mux   AO22x1_ASAP7_75t_R    1  2  AO22x2_ASAP7_75t_SL     4
    aoi21 AOI21x1_ASAP7_75t_R   1  3  AOI21x1_ASAP7_75t_SL    2
    oai21 OAI21x1_ASAP7_75t_R   1  4  OAI21x1_ASAP7_75t_SL    2
    delay HB1xp67_ASAP7_75t_R   2  4  HB1xp67_ASAP7_75t_R     3
    flop  SDFHx1_ASAP7_75t_R    1  3  SDFHx1_ASAP7_75t_SL     2
}
set tie_master TIELOx1_ASAP7_75t_R
set tie_fanout 24

# -----------------------------------------------------------------------------
# Island grid
# -----------------------------------------------------------------------------

# A regular grid of eight columns and seven rows keeps every register within
# about 21 um of an island centre. Islands in the dense zones take the dense
# mix, and the zones get a second grid offset by half a pitch: the west input
# edge, the sequencer and the register bank, where fixes are likeliest.
set die_w     [expr {[$die xMax] / double($dbu)}]
set die_h     [expr {[$die yMax] / double($dbu)}]
set pitch_x   [expr {$die_w / 8.0}]
set pitch_y   [expr {$die_h / 7.0}]
set dense_zones {
    {0.0   85.0  60.0  200.0}
    {0.0   100.0 110.0 200.0}
    {110.0 0.0   220.0 45.0}
}

proc in_zone {x y} {
    foreach zone $::dense_zones {
        lassign $zone x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# The west input zone, where the residual and descriptor front ends meet
# the sequencer, takes the fast mix on every point of the half-pitch grid.
set fast_zone {0.0 85.0 60.0 145.0}

proc zone_of {x y} {
    lassign $::fast_zone x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return fast }
    if {[in_zone $x $y]} { return dense }
    return standard
}

set targets {}
for {set column 0} {$column < 8} {incr column} {
    for {set row 0} {$row < 7} {incr row} {
        set x [expr {$pitch_x / 2 + $column * $pitch_x}]
        set y [expr {$pitch_y / 2 + $row * $pitch_y}]
        set x_dense [expr {$x + $pitch_x / 2}]
        set y_dense [expr {$y + $pitch_y / 2}]
        foreach {x_point y_point column_index row_index} [list \
                $x       $y       [expr {2 * $column + 1}] [expr {2 * $row + 1}] \
                $x_dense $y_dense [expr {2 * $column + 2}] [expr {2 * $row + 2}] \
                $x_dense $y       [expr {2 * $column + 2}] [expr {2 * $row + 1}] \
                $x       $y_dense [expr {2 * $column + 1}] [expr {2 * $row + 2}]] {
            if {$x_point >= $die_w - 5.0 || $y_point >= $die_h - 5.0} continue
            set zone [zone_of $x_point $y_point]
            set on_grid [expr {$x_point == $x && $y_point == $y}]
            set on_dense_grid [expr {$x_point == $x_dense && $y_point == $y_dense}]
            if {$on_grid || ($on_dense_grid && $zone ne "standard") || $zone eq "fast"} {
                lappend targets [list $column_index $row_index $x_point $y_point $zone]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Islands keep clear of macros and their halos, the keep-out, taps and
# placement blockages. Spans are checked against the rows as they stand.
set obstacles {}
set macro_clearance [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
                                [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
    } elseif {[$inst isFixed]} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows_by_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set row_pitch [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_pitch [expr {round(0.054 * $dbu)}]

proc span_free {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    foreach claimed $::claimed {
        lassign $claimed bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

proc row_at {y x0 x1} {
    if {![dict exists $::rows_by_y $y]} { return "" }
    foreach row [dict get $::rows_by_y $y] {
        set box [$row getBBox]
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} { return $row }
    }
    return ""
}

# Lowest row of a stack of free spans, width in DBU, nearest the target
proc find_spot {x y width stack} {
    set best ""
    set best_distance 1e30
    set x_target [expr {round($x * $::dbu)}]
    set y_target [expr {round($y * $::dbu)}]
    set reach [expr {round(20.0 * $::dbu)}]
    foreach y_row $::row_ys {
        if {abs($y_row - $y_target) > $reach} continue
        set index [lsearch -exact $::row_ys $y_row]
        set stack_rows [lrange $::row_ys $index [expr {$index + $stack - 1}]]
        if {[llength $stack_rows] < $stack} continue
        if {[lindex $stack_rows end] - $y_row != ($stack - 1) * $::row_pitch} continue
        for {set dx -$reach} {$dx <= $reach} {incr dx $::site_pitch} {
            set x0 [expr {($x_target + $dx - $width / 2) / $::site_pitch * $::site_pitch}]
            set x1 [expr {$x0 + $width}]
            set distance [expr {hypot($x0 + $width / 2 - $x_target, $y_row + $stack * $::row_pitch / 2 - $y_target)}]
            if {$distance >= $best_distance} continue
            set fits 1
            foreach y_stack $stack_rows {
                if {[row_at $y_stack $x0 $x1] eq ""} { set fits 0; break }
            }
            if {!$fits} continue
            if {![span_free $x0 $y_row $x1 [expr {$y_row + $stack * $::row_pitch}]]} continue
            set best [list $x0 $y_row]
            set best_distance $distance
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Islands
# -----------------------------------------------------------------------------

# Each island is a block of rows a few microns wide. Every gate input and
# every flop's D is tied low, the flops join the clk tree and the scan chains
# like any register, and the rest is kept from repair and removal.
set clock_net   [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set island_width [expr {round(5.4 * $dbu)}]
set claimed {}
set islands {}
set counts [dict create]
set spare_area 0.0

proc master_width {name} {
    return [[[ord::get_db] findMaster $name] getWidth]
}

foreach target $targets {
    lassign $target column row x y kind
    set cells {}
    foreach {name master standard_count dense_count fast_master fast_count} $island_mix {
        switch -- $kind {
            standard { set count $standard_count }
            dense    { set count $dense_count }
            fast     { set count $fast_count; set master $fast_master }
        }
        for {set n 0} {$n < $count} {incr n} { lappend cells [list $name$n $master] }
    }
    set inputs 0
    foreach cell $cells {
        set master [$db findMaster [lindex $cell 1]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK SE SI}} {
                incr inputs
            }
        }
    }
    set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
    for {set n 0} {$n < $ties} {incr n} { set cells [linsert $cells 0 [list tielo$n $tie_master]] }

    # Rows of the island, filled west to east
    set lines {{}}
    set line_width 0
    foreach cell $cells {
        set width [master_width [lindex $cell 1]]
        if {$line_width + $width > $island_width && $line_width > 0} {
            lappend lines {}
            set line_width 0
        }
        lset lines end [concat [lindex $lines end] [list $cell]]
        incr line_width $width
    }
    if {$x > $die_w - 40.1 && $y > $die_h - 40.3} continue
    set spot [find_spot $x $y $island_width [llength $lines]]
    if {$spot eq ""} {
        puts "spares: no room for island $column,$row near ($x, $y)"
        continue
    }
    lassign $spot x0 y0
    lappend claimed [list [expr {$x0 - $site_pitch}] $y0 [expr {$x0 + $island_width + $site_pitch}] \
        [expr {$y0 + [llength $lines] * $row_pitch}]]

    set prefix [format "spare_%02d_%02d" $column $row]
    set tie_nets {}
    for {set n 0} {$n < $ties} {incr n} {
        lappend tie_nets [odb::dbNet_create $block ${prefix}_zero$n]
    }
    set tie_pins 0
    set y_line $y0
    foreach line $lines {
        set row_object [row_at $y_line $x0 [expr {$x0 + $island_width}]]
        set x_cell $x0
        foreach cell $line {
            lassign $cell name master_name
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient [$row_object getOrient]
            $inst setLocation $x_cell $y_line
            $inst setPlacementStatus FIRM
            incr x_cell [$master getWidth]
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            dict incr counts $master_name

            if {[string match tielo* $name]} {
                [$inst findITerm L] connect [lindex $tie_nets [string range $name 5 end]]
                $inst setDoNotTouch 1
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                switch -- [$mterm getName] {
                    CLK { $iterm connect $clock_net }
                    SE  { $iterm connect $scan_enable }
                    SI  { }
                    default {
                        $iterm connect [lindex $tie_nets [expr {$tie_pins / $tie_fanout}]]
                        incr tie_pins
                    }
                }
            }
            if {![string match flop* $name]} { $inst setDoNotTouch 1 }
        }
        incr y_line $row_pitch
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    lappend islands [list $prefix [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $kind [llength $cells]]
}

# -----------------------------------------------------------------------------
# Revision ties
# -----------------------------------------------------------------------------

# Each METAL bit of REVISION comes from its own kept tie cell. A tie of the
# other value is placed beside it, so one via or wire flips the bit.
set metal_ties {}
foreach inst [$block getInsts] {
    if {![regexp {g_metal\[(\d+)\]\.u_metal_tie} [string map {\\ {}} [$inst getName]] -> bit]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
        lappend metal_ties [list $bit $inst]
    }
}
if {[llength $metal_ties] != 8} {
    error "spares: [llength $metal_ties] revision tie cells, 8 expected"
}

# The pairs stand in a row near the register port pins on the south edge.
set pin_x {}
foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set pin_x [lsort -integer $pin_x]
set pair_x [expr {[lindex $pin_x [expr {[llength $pin_x] / 2}]] / double($dbu)}]
set pair_width [expr {8 * 2 * [master_width TIEHIx1_ASAP7_75t_R] + 7 * $site_pitch}]
set spot [find_spot $pair_x 12.0 $pair_width 1]
if {$spot eq ""} { error "spares: no room for the revision ties" }
lassign $spot x_pair y_pair
lappend claimed [list $x_pair $y_pair [expr {$x_pair + $pair_width}] [expr {$y_pair + $row_pitch}]]

set row_object [row_at $y_pair $x_pair [expr {$x_pair + $pair_width}]]
foreach entry [lsort -integer -index 0 $metal_ties] {
    lassign $entry bit tie
    set value    [string match TIEHI* [[$tie getMaster] getName]]
    set other    [expr {$value ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
    set alt      [odb::dbInst_create $block [$db findMaster $other] revision_metal_${bit}_alt]
    set alt_net  [odb::dbNet_create $block revision_metal_${bit}_other]
    [$alt findITerm [expr {$value ? "L" : "H"}]] connect $alt_net
    foreach inst [list $tie $alt] {
        $inst setOrient [$row_object getOrient]
        $inst setLocation $x_pair $y_pair
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr x_pair [[$inst getMaster] getWidth]
    }
    incr x_pair $site_pitch
    $alt_net setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

file mkdir $build/reports
set report [open $build/reports/spares.txt w]
set total 0
dict for {master count} $counts { incr total $count }
puts $report [format "spares: %d cells in %d islands, %.1f um2" $total [llength $islands] $spare_area]
dict for {master count} [lsort -stride 2 -index 0 $counts] {
    puts $report [format "  %-24s %5d" $master $count]
}
foreach island $islands {
    puts $report [format "  island %s at (%.2f, %.2f) %s, %d cells" {*}$island]
}
puts $report [format "  revision ties at (%.2f, %.2f)" [expr {$x_pair / double($dbu)}] [expr {$y_pair / double($dbu)}]]
close $report
puts [format "spares: %d cells in %d islands, %.1f um2" $total [llength $islands] $spare_area]

connect_supplies
save_stage 3_spares
