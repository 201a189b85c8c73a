# =============================================================================
# setup.tcl           Libraries, corner and shared procedures
# =============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(IREC_BUILD)
set_thread_count $::env(THREADS)

# Options of the layout tool beyond OpenROAD's commands, such as
# tree_options, come from the tool's own hook file.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# -----------------------------------------------------------------------------
# Layout views
# -----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# -----------------------------------------------------------------------------
# Timing views by corner
# -----------------------------------------------------------------------------

# Setup is closed at SS and hold at SS and FF. A block timing view is written
# in a session that loads its own corner alone (IREC_CORNER), because with
# both loaded the fast view takes the slow delays. The SRAM has a typical
# view only, which stands in at both corners.
set corners [expr {[info exists ::env(IREC_CORNER)] ? $::env(IREC_CORNER) : "slow fast"}]
set corner_tag   {slow SS fast FF}
set library_date {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

define_corners {*}$corners
set corner_libraries [dict create]
foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    foreach vt {L R SL} {
        dict for {family date} $library_date {
            dict lappend corner_libraries $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_$date
        }
    }
    dict lappend corner_libraries $corner $platform/lib/NLDM/fakeram_256x128.lib
    foreach library [dict get $corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
}

# The same cells are barred as in synthesis: the smallest drive strengths
# crowd pin access, scan flops and clock gates come only from the flow and the
# RTL, and the remaining flops have no scan twin.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQx4* DFFASRHQN*
    DHL* DLL*
}

# -----------------------------------------------------------------------------
# Shared procedures
# -----------------------------------------------------------------------------

# Scan flip-flop with the same edge, drive and threshold as a plain one, or
# an empty string for a cell that is no plain flip-flop.
proc scan_twin {master_name} {
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        return ""
    }
    return "SDF${edge}x${drive}_ASAP7_75t_${vt}"
}

proc read_stage {name} {
    read_db $::build/$name.odb
    read_constraints
    source $::platform/setRC.tcl
    routing_layers
}

# Functional constraints, and once the tree is built (clock_tree_built) the
# port hold margin of the layout and the scan shift constraints as a second
# mode, so that repair also sees the scan ports. Port budgets then count from
# the registers' mean clock arrival.
proc read_constraints {} {
    read_sdc -mode func constraints/irec_func.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        read_sdc -mode func constraints/irec_func_layout.sdc
        read_sdc -mode shift constraints/irec_shift.sdc
        set scenes [lmap scene [sta::scenes] { $scene name }]
        foreach corner $::corners {
            if {"shift_$corner" in $scenes} continue
            define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
        }
        set_propagated_clock [all_clocks]
    }
}

# Signals are routed on M2 to M7 and reach the cells' M1 pins through vias.
# M8 and M9 carry the SoC's power, and the clock tree keeps to M4 and up.
# The global router leaves part of each layer to the detailed router's pin
# access and detours, most on the pin layers. Over the SRAMs only M5 to M7
# are open and their straps take a third of M6, so a larger share there
# left routes over the macros in overflow.
proc routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M3 0.25
    set_global_routing_layer_adjustment M4    0.20
    set_global_routing_layer_adjustment M5-M7 0.10
}

proc save_stage {name} {
    write_db  $::build/$name.odb
    write_def $::build/$name.def
}

proc report_stage {name} {
    set reports $::build/reports
    file mkdir $reports
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -max -digits 1 > $reports/$name.wns
    report_tns -digits 1 > $reports/$name.tns
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
        -digits 1 > $reports/$name.setup
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_worst_slack -min -digits 1
        report_worst_slack -min -digits 1 > $reports/$name.hold_wns
        report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
            -digits 1 > $reports/$name.hold
    }
    report_design_area
    report_design_area > $reports/$name.area
}

# Tracks over capacity in the global route, summed over every gcell of the
# routing layers M2 to M7.
proc route_overflow {} {
    set grid     [[ord::get_db_block] getGCellGrid]
    set columns  [llength [$grid getGridX]]
    set rows     [llength [$grid getGridY]]
    set overflow 0.0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
        for {set x 0} {$x < $columns} {incr x} {
            for {set y 0} {$y < $rows} {incr y} {
                set over [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
                if {$over > 0} { set overflow [expr {$overflow + $over}] }
            }
        }
    }
    return $overflow
}

# Clock arrival at a clock pin at one corner, midway between the early and
# the late arrival of the rising edge.
proc clock_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "clock_latency: no rising clock edge at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Case analysis holds scan_en in both modes, and the timer then gives its
# buffer tree ideal edges, where sign-off reads the real slews. Limits are
# checked and repaired with the case taken off in func.
proc repair_limits {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

proc report_limits {file} {
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set_case_analysis 0 [get_ports scan_en]
}

# Hold repair may use the kit's delay cells, which the *xp* bar excludes
# everywhere else. One delay cell replaces two or three buffers on a scan path.
# A margin below 0 repairs only the ends that miss, with no padding for those
# that meet narrowly.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
}

# Every cell, tap and macro on the one supply pair.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# -----------------------------------------------------------------------------
# Outline rule
# -----------------------------------------------------------------------------

set outline_utilization 0.47
set outline_aspect      1.25
set site_width          0.054
set row_height          0.270

# Standard cell and SRAM area of the design, in um2, with every plain
# flip-flop at the area of its scan twin, so that the synthesized and the
# scan netlist give the same figure. Taps and end caps are left out.
proc netlist_area {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cell_area  0.0
    set macro_area 0.0
    set flop_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [[ord::get_db] findMaster $twin]
            incr flop_count
        } elseif {[$master findMTerm SI] ne "NULL"} {
            incr flop_count
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [list $cell_area $macro_area $flop_count]
}

# Outline at which cells and SRAMs fill the utilization target, long side
# west to east. Both sides are rounded up to whole sites and rows, so the
# utilization stays at or just below the target.
proc outline_rule {area} {
    set width  [expr {sqrt($area / $::outline_utilization * $::outline_aspect)}]
    set height [expr {$width / $::outline_aspect}]
    set sites  [expr {int(ceil($width  / $::site_width - 1e-6))}]
    set rows   [expr {int(ceil($height / $::row_height - 1e-6))}]
    return [list [expr {$sites * $::site_width}] [expr {$rows * $::row_height}]]
}
