# =============================================================================
# check_placed.tcl    Constraints, macros and supplies of a placed design
# =============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set database $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)
set failures 0

proc fault {check message} {
    puts "FAIL  $check: $message"
    incr ::failures
}

proc passed {check message} {
    puts "PASS  $check: $message"
}

read_db $database

# A fault script of the expected-fail cases damages the database first.
if {[info exists ::env(CHECK_FAULT)]} {
    source $::env(CHECK_FAULT)
}

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------

# Every object query of the SDC is counted while it is read. A query that
# finds nothing only warns in the timer, so each one is listed here and fails.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command query_$command
    proc $command {args} [format {
        set found [query_%1$s {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries [list %1$s {*}$args]
        }
        return $found
    } $command]
}
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename query_$command $command
}

if {[llength $empty_queries]} {
    foreach query $empty_queries {
        fault "constraints" "$query finds nothing"
    }
} else {
    passed "constraints" "every object query of [file tail $sdc_file] finds objects"
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints and other setup faults
# -----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]

set setup_warnings [lsearch -all -inline [split $setup_report "\n"] "Warning:*"]
if {[llength $setup_warnings]} {
    puts $setup_report
    foreach warning $setup_warnings {
        fault "timing setup" [string range $warning 9 end]
    }
} else {
    passed "timing setup" "no unconstrained endpoint, unclocked register, missing port delay or loop"
}

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fault "placement" $message
} else {
    passed "placement" "standard cells legal"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set macro_faults 0
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro" "$name is [$inst getPlacementStatus], not fixed"
        incr macro_faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fault "macro" "$name lies outside the die"
        incr macro_faults
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        fault "macro" "$name is off the manufacturing grid at ($x, $y)"
        incr macro_faults
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fault "macro" "$name is rotated to [$inst getOrient]"
        incr macro_faults
    }
}

# Macros must not overlap one another.
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box_a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set box_b [[lindex $macros $second] getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
            [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            fault "macro" "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
            incr macro_faults
        }
    }
}

if {[llength $macros] == 0} {
    fault "macro" "no macro in the design"
} elseif {$macro_faults == 0} {
    passed "macro" "[llength $macros] macros fixed, inside the die, on the grid and apart"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net of its own kind.
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    fault "supply pins" "[llength $open_pins] supply pins unconnected, such as [lrange $open_pins 0 4]"
} else {
    passed "supply pins" "every supply pin on its net"
}

# Each supply net needs its block pins and a grid whose shapes all connect.
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        fault "supply grid" "no net $supply"
        continue
    }
    if {[llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0} {
        fault "supply grid" "$supply has [llength [$net getBTerms]] pins and [llength [$net getSWires]] special wires"
        continue
    }
    if {[catch {check_power_grid -net $supply} message] || !$message} {
        fault "supply grid" "$supply grid is not connected: $message"
    } else {
        passed "supply grid" "$supply grid connected"
    }
}

# -----------------------------------------------------------------------------
# Cells without a load
# -----------------------------------------------------------------------------

# A cell fails when none of its outputs reaches a load. A load is an output
# port of the block or an input pin of another cell, macros included, with
# two exceptions. A scan input is no load, because a flip-flop that feeds
# only the next one in its chain has no function. The input of a buffer or
# inverter is a load only when its own output reaches one, so a driver is
# judged through any buffers in between. A buffer or inverter that feeds only
# scan inputs is wiring of its chain and passes, and so do the buffers of the
# scan outputs, which drive ports. Filler, tap, decap and other cells without
# a signal output are not checked. Tie cells are, like any logic.
#
# Idle spare cells are counted apart. A spare of an island (spare_*) passes
# while every data input is still tied, and the tie of the other value that
# stands beside each revision METAL tie (revision_metal_*_alt) passes as
# long as it is a tie cell, as does the METAL tie itself once a metal change
# has moved its loads to the other. A spare with an input that is open or joined to
# logic is judged as any other cell.
set unloaded_kinds {"clock gate" "flip-flop" "other cell"}
foreach kind $unloaded_kinds {
    set unloaded($kind) {}
}
set load_memo [dict create]

proc is_scan_input {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] getMaster] findMTerm SE] ne "NULL"}]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_has_load {net} {
    if {[dict exists $::load_memo $net]} {
        return [dict get $::load_memo $net]
    }
    dict set ::load_memo $net 0
    set found 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} { set found 1 }
    }
    foreach iterm [$net getITerms] {
        if {$found} break
        if {![$iterm isInputSignal] || [is_scan_input $iterm]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [net_has_load [$output getNet]]} {
                    set found 1
                }
            }
        } else {
            set found 1
        }
    }
    dict set ::load_memo $net $found
    return $found
}

proc scan_wiring {net} {
    set inputs 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr inputs
        if {[is_scan_input $iterm]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} { return 0 }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && ([$output getNet] eq "NULL" || ![scan_wiring [$output getNet]])} {
                return 0
            }
        }
    }
    return [expr {$inputs > 0 && [llength [$net getBTerms]] == 0}]
}

proc idle_spare {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^revision_metal_\d+_alt$} $name] || [regexp {g_metal\[\d+\]\.u_metal_tie} [string map {\\ {}} $name]]} {
        return [string match TIE* $master]
    }
    if {![string match spare_* $name]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { return 0 }
    }
    return 1
}

set checked 0
set idle_spares 0
foreach inst [$block getInsts] {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[llength $outputs] == 0} continue
    incr checked
    set loaded 0
    foreach output $outputs {
        if {[$output getNet] ne "NULL" && [net_has_load [$output getNet]]} {
            set loaded 1
            break
        }
    }
    if {$loaded} continue
    if {[is_repeater $inst] && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL" &&
        [scan_wiring [[lindex $outputs 0] getNet]]} continue
    if {[idle_spare $inst]} {
        incr idle_spares
        continue
    }
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        set kind "clock gate"
    } elseif {[$master isSequential]} {
        set kind "flip-flop"
    } else {
        set kind "other cell"
    }
    lappend unloaded($kind) "[$inst getName] ([$master getName])"
}

set unloaded_total 0
foreach kind $unloaded_kinds {
    incr unloaded_total [llength $unloaded($kind)]
}
if {$unloaded_total} {
    set counts [lmap kind $unloaded_kinds { format "%d %ss" [llength $unloaded($kind)] $kind }]
    fault "unloaded cells" "[join $counts {, }] drive no load, besides $idle_spares idle spares with tied inputs"
    foreach kind $unloaded_kinds {
        foreach cell $unloaded($kind) {
            puts "      unloaded $kind: $cell"
        }
    }
} else {
    passed "unloaded cells" "every one of $checked cells with an output drives a load, but $idle_spares idle spares with tied inputs"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
    puts "placed design check: $failures failed"
    exit 1
}
puts "placed design check: passed"
