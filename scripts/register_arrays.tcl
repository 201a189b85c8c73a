# =============================================================================
# register_arrays.tcl  Placed register arrays of units, by cluster
# =============================================================================

# The stage comes from ARRAYS_STAGE (6_place unless given) and the units from
# ARRAYS_UNITS, as the first level of their instance names.
set build  $::env(IREC_BUILD)
set stage  [expr {[info exists ::env(ARRAYS_STAGE)] ? $::env(ARRAYS_STAGE) : "6_place"}]
set units  [expr {[info exists ::env(ARRAYS_UNITS)] ? $::env(ARRAYS_UNITS) : "u_residual u_reconstruct"}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

# An array is the instance name up to the bit index, and a family is the
# array with every generate index replaced by *.
proc array_of {name} {
    set name [string map {\\ {}} $name]
    regsub {\$_[A-Za-z0-9_]+_$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

proc family_of {array} {
    regsub -all {\[[0-9]+\]} $array {[*]} family
    return $family
}

proc unit_of {name} {
    set first [lindex [split [string map {\\ {}} $name] .] 0]
    regsub {\[[0-9]+\]$} $first {} first
    return $first
}

proc kind_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        return physical
    }
    if {[string match ICG* $name]} { return gate }
    if {[string match TIE* $name]} { return tie }
    if {[$master isSequential]} { return register }
    return logic
}

# Label of a register, clock gate, SRAM or port at the end of a traced cone
proc label_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    switch [kind_of $inst] {
        macro    { return [regsub {\.u_macro$} $name {}] }
        gate     { return "[family_of [regsub {\.u_icg$} $name {}]] (clock gate)" }
        register { return [family_of [array_of $name]] }
    }
    return $name
}

proc port_label {bterm} {
    return "port [regsub {\[[0-9]+\]$} [$bterm getName] {}]"
}

# -----------------------------------------------------------------------------
# Cones between registers
# -----------------------------------------------------------------------------

# Labels of the registers, clock gates, SRAMs and input ports that reach a
# net through logic alone, and of those that it reaches. Scan and clock pins
# are no data loads, and tie cells no data sources.
set fan_in_memo  [dict create]
set fan_out_memo [dict create]

proc fan_in {net} {
    set id [$net getId]
    if {[dict exists $::fan_in_memo $id]} { return [dict get $::fan_in_memo $id] }
    dict set ::fan_in_memo $id {}
    set labels [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { dict set labels [port_label $bterm] 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        switch [kind_of $inst] {
            logic {
                foreach input [$inst getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    foreach label [dict keys [fan_in [$input getNet]]] { dict set labels $label 1 }
                }
            }
            tie      {}
            default  { dict set labels [label_of $inst] 1 }
        }
    }
    dict set ::fan_in_memo $id $labels
    return $labels
}

proc fan_out {net} {
    set id [$net getId]
    if {[dict exists $::fan_out_memo $id]} { return [dict get $::fan_out_memo $id] }
    dict set ::fan_out_memo $id {}
    set labels [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set labels [port_label $bterm] 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        switch [kind_of $inst] {
            logic {
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    foreach label [dict keys [fan_out [$output getNet]]] { dict set labels $label 1 }
                }
            }
            register {
                if {$pin in {SI SE CLK}} continue
                dict set labels [label_of $inst] 1
            }
            gate {
                if {$pin in {SE CLK}} continue
                dict set labels [label_of $inst] 1
            }
            macro {
                if {[string match -nocase *clk* $pin]} continue
                dict set labels [label_of $inst] 1
            }
        }
    }
    dict set ::fan_out_memo $id $labels
    return $labels
}

# -----------------------------------------------------------------------------
# Cells of the units
# -----------------------------------------------------------------------------

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set registers [dict create]
set logic     [dict create]
foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {$unit ni $units} continue
    switch [kind_of $inst] {
        register { dict lappend registers $unit $inst }
        logic    { dict lappend logic $unit $inst }
    }
}
foreach unit $units {
    if {![dict exists $registers $unit]} { error "register_arrays: no registers in $unit" }
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# A unit's registers are counted on a grid of 5 um bins, and occupied bins
# up to four bins apart form one cluster. The link is that long so that a
# cluster reaches across an SRAM, which is 17 um wide. A cluster is named by
# the direction of its centre from the die's centre, on coordinates scaled
# to the die, and is called the centre within 0.12 of it.
set bin_size 5.0
set bin_link 4

proc bin_of {x y} {
    return [list [expr {int($x / $::bin_size)}] [expr {int($y / $::bin_size)}]]
}

proc compass {x y} {
    set u [expr {$x / $::die_width - 0.5}]
    set v [expr {$y / $::die_height - 0.5}]
    if {hypot($u, $v) < 0.12} { return centre }
    set angle [expr {atan2($v, $u) * 180.0 / acos(-1)}]
    set sector [expr {int(floor(($angle + 360.0 + 22.5) / 45.0)) % 8}]
    return [lindex {east northeast north northwest west southwest south southeast} $sector]
}

proc find_clusters {insts} {
    set occupied [dict create]
    foreach inst $insts {
        dict lappend occupied [bin_of {*}[centre_of $inst]] $inst
    }
    set cluster_of_bin [dict create]
    set clusters {}
    foreach start [dict keys $occupied] {
        if {[dict exists $cluster_of_bin $start]} continue
        set index [llength $clusters]
        set members {}
        set queue [list $start]
        dict set cluster_of_bin $start $index
        while {[llength $queue]} {
            set queue [lassign $queue bin]
            lappend members {*}[dict get $occupied $bin]
            lassign $bin column row
            for {set dx -$::bin_link} {$dx <= $::bin_link} {incr dx} {
                for {set dy -$::bin_link} {$dy <= $::bin_link} {incr dy} {
                    set next [list [expr {$column + $dx}] [expr {$row + $dy}]]
                    if {![dict exists $occupied $next] || [dict exists $cluster_of_bin $next]} continue
                    dict set cluster_of_bin $next $index
                    lappend queue $next
                }
            }
        }
        lappend clusters $members
    }
    return [list $clusters $cluster_of_bin]
}

# Count, centroid and bounding box of cells, in um
proc spread {insts} {
    set x_sum 0.0
    set y_sum 0.0
    set x_min 1e9
    set y_min 1e9
    set x_max -1e9
    set y_max -1e9
    foreach inst $insts {
        lassign [centre_of $inst] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        set x_min [expr {min($x_min, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set count [llength $insts]
    return [list $count [expr {$x_sum / $count}] [expr {$y_sum / $count}] $x_min $y_min $x_max $y_max]
}

# Cluster of a logic cell: the cluster of the nearest occupied bin within
# the link distance, or none
proc cluster_near {inst cluster_of_bin} {
    lassign [bin_of {*}[centre_of $inst]] column row
    set best ""
    set best_distance 1e9
    for {set dx -$::bin_link} {$dx <= $::bin_link} {incr dx} {
        for {set dy -$::bin_link} {$dy <= $::bin_link} {incr dy} {
            set bin [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {![dict exists $cluster_of_bin $bin]} continue
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best_distance} {
                set best [dict get $cluster_of_bin $bin]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Up to eight labels, by the number of bits that reach them
proc top_labels {counts} {
    set sorted [lsort -integer -decreasing -stride 2 -index 1 $counts]
    set shown {}
    foreach {label bits} [lrange $sorted 0 15] {
        lappend shown "$label ($bits)"
    }
    set left [expr {[llength $sorted] / 2 - [llength $shown]}]
    if {$left > 0} { lappend shown "$left more" }
    return [join $shown ", "]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

file mkdir $build/reports
set report_file $build/reports/register_arrays_$stage.txt
set report [open $report_file w]
puts $report "Register arrays by cluster, stage $stage, die $die_width x $die_height um"
puts $report ""
puts $report "SRAMs (um)"
foreach inst [$block getInsts] {
    if {[kind_of $inst] ne "macro"} continue
    set box [$inst getBBox]
    puts $report [format "  %-14s (%.1f, %.1f) to (%.1f, %.1f)" [label_of $inst] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
}

foreach unit $units {
    lassign [find_clusters [dict get $registers $unit]] clusters cluster_of_bin

    # Clusters, largest first, with the unit's logic cells near each
    set order [lsort -integer -decreasing -index 1 \
        [lmap members $clusters index [lsearch -all $clusters *] { list $index [llength $members] }]]
    set names [dict create]
    set seen  [dict create]
    foreach item $order {
        set index [lindex $item 0]
        lassign [spread [lindex $clusters $index]] count x y
        set name [compass $x $y]
        if {[dict exists $seen $name]} {
            dict incr seen $name
            set name "$name [dict get $seen $name]"
        } else {
            dict set seen $name 1
        }
        dict set names $index $name
    }
    set logic_by_cluster [dict create]
    foreach inst [dict get $logic $unit] {
        set index [cluster_near $inst $cluster_of_bin]
        dict lappend logic_by_cluster [expr {$index eq "" ? "none" : $index}] $inst
    }

    puts $report ""
    puts $report "$unit: [llength [dict get $registers $unit]] registers and [llength [dict get $logic $unit]] logic cells"
    puts $report ""
    puts $report [format "  %-12s %9s %11s  %-16s %-30s" cluster registers "logic cells" "centroid (um)" "box (um)"]
    foreach item $order {
        set index [lindex $item 0]
        lassign [spread [lindex $clusters $index]] count x y x_min y_min x_max y_max
        set near [expr {[dict exists $logic_by_cluster $index] ? [llength [dict get $logic_by_cluster $index]] : 0}]
        puts $report [format "  %-12s %9d %11d  (%5.1f, %5.1f)   (%5.1f, %5.1f) to (%5.1f, %5.1f)" \
            [dict get $names $index] $count $near $x $y $x_min $y_min $x_max $y_max]
    }
    set away [expr {[dict exists $logic_by_cluster none] ? [llength [dict get $logic_by_cluster none]] : 0}]
    puts $report [format "  %-12s %9s %11d" "elsewhere" "" $away]

    # Arrays, and the cluster that holds most of each array's bits
    set arrays [dict create]
    foreach inst [dict get $registers $unit] {
        dict lappend arrays [array_of [$inst getName]] $inst
    }
    puts $report ""
    puts $report [format "  %-52s %5s  %-16s %-30s  %s" array bits "centroid (um)" "box (um)" cluster]
    foreach array [lsort -dictionary [dict keys $arrays]] {
        set insts [dict get $arrays $array]
        lassign [spread $insts] count x y x_min y_min x_max y_max
        set shares [dict create]
        foreach inst $insts {
            dict incr shares [dict get $cluster_of_bin [bin_of {*}[centre_of $inst]]]
        }
        set where {}
        foreach {index bits} [lsort -integer -decreasing -stride 2 -index 1 $shares] {
            set share [expr {round(100.0 * $bits / $count)}]
            if {$share < 10 && $where ne ""} continue
            lappend where [expr {$share == 100 ? [dict get $names $index] : "[dict get $names $index] $share%"}]
        }
        puts $report [format "  %-52s %5d  (%5.1f, %5.1f)   (%5.1f, %5.1f) to (%5.1f, %5.1f)  %s" \
            $array $count $x $y $x_min $y_min $x_max $y_max [join $where ", "]]
    }

    # Families, with the registers, gates, SRAMs and ports on either side
    set families [dict create]
    foreach array [dict keys $arrays] {
        dict lappend families [family_of $array] {*}[dict get $arrays $array]
    }
    puts $report ""
    puts $report "  Families: bits, centroid, where the data of their D pins comes from and where their outputs go"
    foreach family [lsort -dictionary [dict keys $families]] {
        set insts [dict get $families $family]
        lassign [spread $insts] count x y x_min y_min x_max y_max
        set sources [dict create]
        set sinks   [dict create]
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $pin ni {SI SE CLK}} {
                    foreach label [dict keys [fan_in $net]] { dict incr sources $label }
                } elseif {[$iterm isOutputSignal]} {
                    foreach label [dict keys [fan_out $net]] { dict incr sinks $label }
                }
            }
        }
        puts $report ""
        puts $report [format "  %s: %d bits at (%.1f, %.1f), box (%.1f, %.1f) to (%.1f, %.1f)" \
            $family $count $x $y $x_min $y_min $x_max $y_max]
        puts $report "    from: [top_labels $sources]"
        puts $report "    to:   [top_labels $sinks]"
    }
}
close $report
puts "register_arrays: $report_file"
