# =============================================================================
# eco_metal.tcl       Metal-only ECO round on a routed database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1

# One round applies one file of edits to the database that the round before
# it wrote, or to the base's final database in the first round. Every round
# is checked against the base as the first round found it.
set round   $::env(ECO_ROUND)
set start   $::env(ECO_START)
set reports $build/reports

# Edits, one a line: net NAME, connect INSTANCE PIN NET, register INSTANCE KEY
set new_nets  {}
set edits     {}
set registers {}
set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
        net      { lappend new_nets [lindex $line 1] }
        connect  { lappend edits [lrange $line 1 3] }
        register { lappend registers [lrange $line 1 2] }
        ""       { }
        default  { error "eco_metal: edit not read: $line" }
    }
}
close $handle
file mkdir $reports

read_db $start
read_constraints
source $platform/setRC.tcl
routing_layers

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Start records
# -----------------------------------------------------------------------------

proc plain {name} { string map {\\ {}} $name }

proc cell_record {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A net's wiring is known by its length, shape count and extent.
proc wire_record {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set cells_file   $build/start_cells.tcl
set wires_file   $build/start_wires.tcl
set touched_file $build/touched_nets.txt
if {$round == 1} {
    set handle [open $cells_file w]
    foreach inst [$block getInsts] {
        puts $handle [list [plain [$inst getName]] [cell_record $inst]]
    }
    close $handle
    set handle [open $wires_file w]
    foreach net [$block getNets] {
        puts $handle [list [plain [$net getName]] [wire_record $net]]
    }
    close $handle
    close [open $touched_file w]
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set instances [dict create]
foreach inst [$block getInsts] { dict set instances [plain [$inst getName]] $inst }
set nets [dict create]
foreach net [$block getNets] { dict set nets [plain [$net getName]] $net }

global_route -start_incremental

foreach name $new_nets {
    if {[dict exists $nets $name]} { error "eco_metal: net $name exists already" }
    dict set nets $name [odb::dbNet_create $block $name]
}

# Spares, revision ties and their nets are dont_touch, which refuses a new
# connection. The mark is lifted for the edit alone.
set touched [dict create]
set connections 0
foreach edit $edits {
    lassign $edit name pin net_name
    if {![dict exists $instances $name]} { error "eco_metal: no instance $name" }
    if {![dict exists $nets $net_name]} { error "eco_metal: no net $net_name" }
    set inst  [dict get $instances $name]
    set net   [dict get $nets $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_metal: $name has no pin $pin" }
    set old [$iterm getNet]

    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} { lappend held $old [$old isDoNotTouch] }
    foreach {object mark} $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [plain [$old getName]] $old
    }
    $iterm connect $net
    foreach {object mark} $held { $object setDoNotTouch $mark }
    dict set touched [plain [$net getName]] $net
    incr connections
}

# Only the touched nets lose their wires. The router fits their new routes
# among the others, which it may shift to make room.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco_metal: round $round, $connections pin connections, [dict size $touched] nets touched"

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $reports/eco_round${round}_drc.rpt \
    -verbose              1

# -----------------------------------------------------------------------------
# Checks against the base
# -----------------------------------------------------------------------------

set start_cells [dict create]
set handle [open $cells_file]
while {[gets $handle line] >= 0} { dict set start_cells {*}$line }
close $handle

set added   {}
set removed {}
set resized {}
set moved   {}
set seen    [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set seen $name 1
    if {![dict exists $start_cells $name]} {
        lappend added $name
        continue
    }
    set before [dict get $start_cells $name]
    set now    [cell_record $inst]
    if {[lindex $before 0] ne [lindex $now 0]} { lappend resized $name }
    if {[lrange $before 1 end] ne [lrange $now 1 end]} { lappend moved $name }
}
dict for {name record} $start_cells {
    if {![dict exists $seen $name]} { lappend removed $name }
}

set handle [open $touched_file a]
dict for {name net} $touched { puts $handle $name }
close $handle
set all_touched [dict create]
set handle [open $touched_file]
while {[gets $handle line] >= 0} { dict set all_touched $line 1 }
close $handle

set start_wires [dict create]
set handle [open $wires_file]
while {[gets $handle line] >= 0} { dict set start_wires {*}$line }
close $handle
set rerouted {}
foreach net [$block getNets] {
    set name [plain [$net getName]]
    if {[dict exists $all_touched $name]} continue
    set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : ""}]
    if {[wire_record $net] ne $before} { lappend rerouted $name }
}

set report [open $reports/eco_round${round}.txt w]
puts $report "round             $round"
puts $report "start             $start"
puts $report "edits             $::env(ECO_EDITS)"
puts $report "pin connections   $connections"
puts $report "nets created      [llength $new_nets]"
puts $report "nets touched      [dict size $all_touched] (all rounds)"
puts $report "nets rerouted     [llength $rerouted] (wiring changed, not touched)"
puts $report "cells added       [llength $added]"
puts $report "cells removed     [llength $removed]"
puts $report "cells resized     [llength $resized]"
puts $report "cells moved       [llength $moved]"
puts $report ""
puts $report "Touched nets"
foreach name [lsort [dict keys $all_touched]] { puts $report "  $name" }
puts $report ""
puts $report "Rerouted nets"
foreach name [lsort $rerouted] { puts $report "  $name" }
foreach {title names} [list "Cells added" $added "Cells removed" $removed "Cells resized" $resized "Cells moved" $moved] {
    if {[llength $names] == 0} continue
    puts $report ""
    puts $report $title
    foreach name [lsort $names] { puts $report "  $name" }
}
close $report
puts "eco_metal: [llength $rerouted] nets rerouted besides the [dict size $all_touched] touched"

set changed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
if {$changed > 0} {
    error "eco_metal: $changed cells added, removed, resized or moved against the base; see $reports/eco_round${round}.txt"
}

# -----------------------------------------------------------------------------
# Database, DEF, netlist and parasitics
# -----------------------------------------------------------------------------

# As in the finish stage, the database and DEF are written before extraction,
# which drops the router's patches.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set final $build/final
file mkdir $final
write_db  $build/eco_round$round.odb
write_db  $final/irec.odb
write_def $final/irec.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $final/irec.v
write_sdc -mode func $final/irec.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/irec.spef
read_spef $final/irec.spef
report_stage eco_round$round
report_limits $reports/eco_round$round.electrical

# -----------------------------------------------------------------------------
# Timing by scene
# -----------------------------------------------------------------------------

set timing [open $reports/eco_round${round}_slack.txt w]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach side {max min} {
        with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
                                          -format slack_only -digits 1]
        set worst ""
        foreach line [split $text "\n"] {
            if {[regexp {^\s*\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        if {$worst eq ""} { error "eco_metal: no $side path read in scene $scene" }
        puts $timing [format "%-14s %-5s %8.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    }
}
close $timing

# -----------------------------------------------------------------------------
# Hold at the spare flops
# -----------------------------------------------------------------------------

# A spare flop whose D misses hold gets spare delay cells spliced in front of
# it, in the next round. Each delay cell adds at least 10 ps at FF, so a miss
# of m ps takes ceil((m + 2) / 10) of them from the islands nearest the flop.
set delay_step 10.0
set hold_aim   2.0
set free_delays {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match spare_* $name] || ![string match HB1* [[$inst getMaster] getName]]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || ![string match spare_*_zero* [$input getName]]} continue
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    lappend free_delays $inst
}

proc take_delays {count x y} {
    set chosen {}
    for {set n 0} {$n < $count} {incr n} {
        set best ""
        set best_distance 1e30
        foreach delay $::free_delays {
            if {$delay in $chosen} continue
            lassign [$delay getLocation] dx dy
            set distance [expr {hypot($dx - $x, $dy - $y)}]
            if {$distance < $best_distance} {
                set best $delay
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "eco_metal: no free spare delay cell left near ($x, $y)" }
        lappend chosen $best
    }
    set left {}
    foreach delay $::free_delays {
        if {$delay ni $chosen} { lappend left $delay }
    }
    set ::free_delays $left
    return $chosen
}

set hold_nets {}
set hold_connect {}
set hold_log {}
foreach entry $registers {
    lassign $entry name register
    set flop [dict get $instances $name]
    set pin  [get_pins [$flop getName]/D]
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_aim} {
        lappend hold_log [format "  %-28s %-40s hold %7.1f ps" $name $register $slack]
        continue
    }
    set count [expr {int(ceil(($hold_aim - $slack) / $delay_step))}]
    lassign [$flop getLocation] x y
    set chosen [take_delays $count $x $y]

    set source [plain [[[$flop findITerm D] getNet] getName]]
    foreach delay $chosen {
        set delay_name [plain [$delay getName]]
        set output "${delay_name}_hold"
        lappend hold_nets $output
        lappend hold_connect [list $delay_name A $source] [list $delay_name Y $output]
        set source $output
    }
    lappend hold_connect [list $name D $source]
    lappend hold_log [format "  %-28s %-40s hold %7.1f ps, %d delay cells: %s" $name $register \
                          $slack $count [join [lmap delay $chosen { plain [$delay getName] }] " "]]
}

# -----------------------------------------------------------------------------
# Hold at the patch's input ports
# -----------------------------------------------------------------------------

# A spare gate fed straight from an input port has only the port's minimum
# input delay in front of it at FF. A hold miss there is met by spare delay
# cells spliced into that branch alone, so other paths through the gate keep
# their setup margin.
set port_log {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![string match spare_* $name] || [regexp {^(HB1|TIE|SDFH)} $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match spare_*_zero* [$net getName]]} continue
        set from_port 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set from_port 1 }
        }
        if {!$from_port} continue
        set pin_name [[$iterm getMTerm] getName]
        set slack [get_property [get_pins $name/$pin_name] slack_min]
        if {$slack >= $hold_aim} continue
        set count [expr {int(ceil(($hold_aim - $slack) / $delay_step))}]
        lassign [$inst getLocation] x y
        set chosen [take_delays $count $x $y]
        set source [plain [$net getName]]
        foreach delay $chosen {
            set delay_name [plain [$delay getName]]
            set output "${delay_name}_hold"
            lappend hold_nets $output
            lappend hold_connect [list $delay_name A $source] [list $delay_name Y $output]
            set source $output
        }
        lappend hold_connect [list $name $pin_name $source]
        lappend port_log [format "  %-28s %-40s hold %7.1f ps, %d delay cells: %s" $name/$pin_name \
                              [plain [$net getName]] $slack $count [join [lmap delay $chosen { plain [$delay getName] }] " "]]
    }
}

set handle [open $reports/eco_round${round}_hold.txt w]
puts $handle "Hold at the D pins of the spare flops after round $round"
puts $handle [join $hold_log "\n"]
if {[llength $port_log] > 0} {
    puts $handle "Hold at spare gate inputs fed from input ports after round $round"
    puts $handle [join $port_log "\n"]
}
close $handle

# The next round's edits, with the spare flops carried on so that each round
# checks them again
set handle [open $build/eco_round[expr {$round + 1}].txt w]
foreach net $hold_nets { puts $handle "net $net" }
foreach edit $hold_connect { puts $handle "connect $edit" }
foreach entry $registers { puts $handle "register $entry" }
close $handle
puts "eco_metal: [llength $hold_nets] delay cells for hold in the next round"
