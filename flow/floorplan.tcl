# =============================================================================
# floorplan.tcl       Outline, macros, keep-out, taps and pins
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth/irec.v
link_design irec
read_sdc constraints/irec_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline is fixed at RTL freeze, at the size that the outline rule
# (setup.tcl) gives for the frozen scan netlist. The rule's figure for the
# netlist read here is printed beside it, and make check-outline fails when
# the two differ by more than a site or a row. Release 1.1's netlist gives
# 4,630 sites by 741 rows (release 1.0 was fixed at 259.200 x 207.360 um).
set die_width  250.020
set die_height 200.070

lassign [netlist_area] cell_area macro_area flop_count
lassign [outline_rule [expr {$cell_area + $macro_area}]] rule_width rule_height
puts [format "floorplan: %d flops at scan size, cells %.1f um2, SRAMs %.1f um2" $flop_count $cell_area $macro_area]
puts [format "floorplan: outline %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]
puts [format "floorplan: outline rule %.3f x %.3f um at %.0f%%" $rule_width $rule_height \
    [expr {100.0 * $outline_utilization}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
routing_layers

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

# Northeast square of one fifth of the height, widened to the next whole row
# and site so that it covers at least that much.
set keepout_side [expr {$die_height / 5.0}]
set keepout_x    [expr {$die_width  - (floor($keepout_side / $site_width) + 1) * $site_width}]
set keepout_y    [expr {$die_height - (floor($keepout_side / $row_height) + 1) * $row_height}]

# Rows that reach into the square are cut back to its west edge. The row
# just below it goes too, because its top rail straddles the edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < round($keepout_y * $dbu)} continue
    set name        [$row getName]
    set row_site    [$row getSite]
    set origin      [$row getOrigin]
    set orientation [$row getOrient]
    set spacing     [$row getSpacing]
    set sites       [expr {(round($keepout_x * $dbu) - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] \
        $orientation HORIZONTAL $sites $spacing
}

# No cells and no metal below M5 inside the square.
create_blockage -region [list $keepout_x $keepout_y $die_width $die_height]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# Each row of SRAMs is placed in pairs whose pin edges face a shared channel.
# Pins lie on the west edge in R0 and on the east edge in MY. A pair's backs
# abut, so no rows are left between them. x steps by 0.432 um (sites and M5
# tracks) and y by 2.16 um (rows and M4 tracks), so every pin is on a track.
set macro_halo   2.0
set x_grid       0.432
set y_grid       2.16

proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc find_macros {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set residual_banks [find_macros *res_bank*]
set line_banks     [find_macros *line_bank*]
if {[llength $residual_banks] != 4 || [llength $line_banks] != 3} {
    error "floorplan: expected 4 residual and 3 line banks, found [llength $residual_banks] and [llength $line_banks]"
}

# Every bank is the same SRAM, and its size comes from the abstract.
set sram_master  [[lindex $residual_banks 0] getMaster]
set macro_width  [expr {double([$sram_master getWidth])  / $dbu}]
set macro_height [expr {double([$sram_master getHeight]) / $dbu}]

# Place a row from x along y, alternating MY and R0: the first pin edge faces
# east, the next faces it across the channel, and so on. Returns the east edge
# of the last macro.
proc place_macro_row {macros x y channel} {
    set index 0
    foreach inst $macros {
        set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        set east [expr {$x + $::macro_width}]
        set gap  [expr {$index % 2 == 0 ? $channel : 0.0}]
        set x    [snap [expr {$east + $gap}] $::x_grid]
        incr index
    }
    return $east
}

# Residual banks along the south edge from the west corner. A channel of
# 18 um left M6 over banks 1 and 2 as full as 12 um did, because the reads of
# banks 0 and 1 cross them to the residual unit on M6, the one horizontal
# layer open over an SRAM, so the channels keep 12 um.
set residual_channel 12.0
set residual_end [place_macro_row $residual_banks 0.0 0.0 $residual_channel]

# Line banks along the north edge, just east of the residual banks so that no
# column holds two SRAMs. Both halos lie between the two rows.
set line_start [snap [expr {$residual_end + 2 * $macro_halo}] $x_grid]
set line_y     [expr {floor(($die_height - $macro_height) / $y_grid) * $y_grid}]
set line_channel 12.0
set line_end   [place_macro_row $line_banks $line_start $line_y $line_channel]
if {$line_end + $macro_halo > $keepout_x} {
    error "floorplan: line banks end at $line_end um, inside the keep-out at $keepout_x um"
}

foreach inst [concat $residual_banks $line_banks] {
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every signal pin stands where release 1.1 placed it, so that the SoC takes
# a later release without a floorplan change. Release 1.1 gave each interface
# one edge by its prefix: desc_ and res_ on the west edge above the residual
# banks, rec_ on the east edge below the keep-out, and the rest on the south
# edge east of the residual banks, clear of the M5 strap pairs.
source [file join [file dirname [info script]] pins_1_1.tcl]

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] pins have no place, such as [lindex $unplaced 0]"
}

save_stage 1_floorplan
