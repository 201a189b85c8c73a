# =============================================================================
# cts.tcl             Clock trees, SRAM clock lead and timing repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_stage 6_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock gates beside their registers
# -----------------------------------------------------------------------------

# Each gate moves to the middle of the registers it drives, so that its
# branch of the tree starts among them. Gates whose registers synthesis
# removed have nothing to follow and stay.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
}
detailed_placement
puts "cts: $moved clock gates moved beside their registers"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# The SRAM clock pins leave the tree while it is built, or the builder
# balances them as macros on a tree of their own. They return to it below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# Clock wires are estimated on M5, where the tree's upper levels run.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    {*}$tree_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------

# Each SRAM is clocked ahead of the registers that feed it, because its 50 ps
# hold also applies at FF. A buffer beside the clock pin is fed from the tree
# net whose arrival at FF comes nearest to the registers' mean less the lead.
set lead 30.0

proc register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin]} { lappend pins $pin }
    }
    return $pins
}

# Tree nets of clk, each with the location of its driver.
proc tree_nets {} {
    set found {}
    set nets [list [[$::block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set next   [$output getNet]
            if {$next eq "NULL"} continue
            set box [$inst getBBox]
            lappend found [list $next [get_full_name [get_pins [$inst getName]/Y]] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend nets $next
        }
    }
    return $found
}

# Tree net whose arrival, with the buffer and the wire from it, comes nearest
# the target, counting 0.05 ps for each um of wire. The wire is taken at
# 0.12 ps an um at FF and the buffer at offset.
proc nearest_tap {tree pin_x pin_y target offset} {
    set best ""
    set best_cost 1e9
    foreach entry $tree {
        lassign $entry tree_net driver x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
        if {$distance > 200.0} continue
        set arrival [expr {[clock_latency [get_pins $driver] fast] + $offset + 0.12 * $distance}]
        set cost    [expr {abs($arrival - $target) + 0.05 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list {*}$entry [expr {$arrival - $offset}]]
        }
    }
    return $best
}

proc feeding_latency {name corner} {
    set inputs  [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set feeding [register_clock_pins [get_fanin -to $inputs -startpoints_only -only_cells -flat]]
    set sum 0.0
    foreach pin $feeding { set sum [expr {$sum + [clock_latency $pin $corner]}] }
    return [expr {$sum / [llength $feeding]}]
}

set tree [tree_nets]
set index 0
foreach sram $srams {
    set name   [$sram getName]
    set target [expr {[feeding_latency $name fast] - $lead}]

    # Buffer beside the clock pin, on the channel side
    set pin_box [[$sram findITerm clk] getBBox]
    set pin_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_lead_$index]
    set net    [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    set side [expr {[$sram getOrient] eq "R0" ? -1 : 1}]
    $buffer setLocation [expr {$pin_x + $side * round(3.0 * $dbu)}] [expr {$pin_y - round(1.0 * $dbu)}]
    $buffer setPlacementStatus PLACED

    # The buffer's own delay is first taken as 12 ps, and each pass corrects
    # it by what the last one measured, until the lead is within 4 ps.
    set offset 12.0
    for {set pass 0} {$pass < 4} {incr pass} {
        set tap [nearest_tap $tree $pin_x $pin_y $target $offset]
        if {$tap eq ""} { error "cts: no tree net of clk within 200 um of $name/clk" }
        lassign $tap tap_net driver x y without_buffer
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap_net
        estimate_parasitics -placement
        set arrival [clock_latency [get_pins $name/clk] fast]
        if {abs($arrival - $target) <= 4.0} break
        set offset [expr {$arrival - $without_buffer}]
    }
    incr index
}
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Scan chains by clock branch
# -----------------------------------------------------------------------------

# Neighbors on a chain that hang on different branches of the tree see the
# derated branch delays as skew, so most shift paths would need hold buffers.
# Each chain keeps its flip-flops, and flip-flops on one clock net are
# brought together. A group ends where the next member lies more than 24
# places further along the stitched chain, so that no scan wire grows long.
# The first and last flip-flops stay, because their long wires to the scan
# ports were buffered in placement, and so does every link whose two ends
# are unchanged.
#
# The groups follow the tree depth first, each branch at the mean chain
# position of its members, so that a link between groups joins branches
# whose paths from the root part as low as the chain allows. Sign-off
# derates each side of a hold check below the point where the two clock
# paths part, and a scan link has no logic to cover that: ordered by place
# alone, a link between branches that part at the root buffer missed FF
# hold by little more than the derate.
set reach 24

proc tree_path {net} {
    global tree_paths
    set name [$net getName]
    if {[info exists tree_paths($name)]} { return $tree_paths($name) }
    set path {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input  [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set path [tree_path [$input getNet]] }
        lappend path [$driver getName]
    }
    set tree_paths($name) $path
    return $path
}

proc compare_branches {left right} {
    foreach a $left b $right {
        if {$a eq ""} { return -1 }
        if {$b eq ""} { return 1 }
        if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}] }
        set order [string compare [lindex $a 1] [lindex $b 1]]
        if {$order != 0} { return $order }
    }
    return 0
}

proc read_chains {file} {
    set chains {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> number clock length]} {
            lappend chains [list $number $clock {}]
        } elseif {[string trim $line] ne ""} {
            lset chains end 2 [concat [lindex $chains end 2] [list [string trim $line]]]
        }
    }
    close $handle
    return $chains
}

set chains [read_chains $build/reports/scan_chains.txt]
set report [open $build/reports/scan_chains_7_cts.txt w]
foreach chain $chains {
    lassign $chain number clock names
    set flops [lmap name $names { $block findInst $name }]

    set by_net [dict create]
    set position 0
    foreach inst [lrange $flops 1 end-2] {
        dict lappend by_net [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
        incr position
    }
    set groups {}
    dict for {clock_net members} $by_net {
        set last [expr {-$reach - 1}]
        foreach member $members {
            if {[lindex $member 0] - $last > $reach} { lappend groups {} }
            lset groups end [concat [lindex $groups end] [list $member]]
            set last [lindex $member 0]
        }
    }
    array unset node_sum
    array unset node_count
    set paths {}
    foreach members $groups {
        set path [tree_path [[[lindex $members 0 1] findITerm CLK] getNet]]
        lappend paths $path
        foreach node $path {
            foreach member $members {
                set node_sum($node) [expr {[info exists node_sum($node)] ? $node_sum($node) + [lindex $member 0] : [lindex $member 0]}]
                incr node_count($node)
            }
        }
    }
    set ranked {}
    foreach members $groups path $paths {
        set trunk [lrange $path 0 [expr {[lsearch -glob $path *_leaf_*] - 1}]]
        set key [lmap node $trunk { list [expr {$node_sum($node) / double($node_count($node))}] $node }]
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
        lappend key [list $mean ""]
        lappend ranked [list $key [lmap member $members { lindex $member 1 }]]
    }
    set order [list [lindex $flops 0]]
    foreach group [lsort -command compare_branches -index 0 $ranked] { lappend order {*}[lindex $group 1] }
    lappend order {*}[lrange $flops end-1 end]

    set before [dict create]
    foreach inst [lrange $flops 1 end] previous [lrange $flops 0 end-1] { dict set before $inst $previous }
    foreach inst [lrange $order 1 end] previous [lrange $order 0 end-1] {
        if {[dict get $before $inst] eq $previous} continue
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect [[$previous findITerm QN] getNet]
    }
    puts $report "chain $number $clock [llength $order]"
    foreach inst $order { puts $report "  [$inst getName]" }
}
close $report

# Repeaters that drove only scan inputs are left without loads. Spares stay.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set found 1
    }
}
puts "cts: scan chains grouped by clock net, $removed repeaters removed"

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

set clock_tree_built 1
read_constraints
estimate_parasitics -placement

foreach sram $srams {
    set name    [$sram getName]
    set clock   [clock_latency [get_pins $name/clk] fast]
    set feeding [feeding_latency $name fast]
    puts [format "cts: %-24s clock at FF %6.1f ps, feeding registers %6.1f ps, lead %5.1f ps" \
        $name $clock $feeding [expr {$feeding - $clock}]]
}

report_stage 7_tree
write_db $build/7_tree.odb

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_limits
repair_timing -setup
repair_hold -1
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 7_cts
save_stage 7_cts
