# =============================================================================
# regions.tcl         Placement regions of the reference data flow
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Frame from the macros and the keep-out
# -----------------------------------------------------------------------------

set region_halo 2.0

proc macro_edges {pattern} {
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_min [expr {min($y_min, [$box yMin])}]
    }
    if {$x_max < 0} { error "regions: no macro matches $pattern" }
    return [lmap value [list $x_min $x_max $y_min] { expr {double($value) / $::dbu} }]
}

lassign [macro_edges *res_bank*]  residual_west residual_east residual_south
lassign [macro_edges *line_bank*] line_west line_east line_south

# The keep-out is the hard placement blockage at the northeast corner.
set die [$block getDieArea]
set keepout_west [expr {double([$die xMax]) / $dbu}]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout_west [expr {min($keepout_west, double([$box xMin]) / $dbu)}]
    }
}

# -----------------------------------------------------------------------------
# Units and their share of the centre
# -----------------------------------------------------------------------------

# The centre below the line banks, from the residual banks to the keep-out
# column, holds one column for each entry of the plan, west to east in its
# order. The window network, the only unit that reads the whole reference
# file, stands east of it and takes the samples over the full height of the
# edge that the two columns share. The window's outputs leave east towards
# the lanes and reconstruction. The edge statistics read only the corner and
# the two far samples, and take their sums from the reference builder, so
# they are placed freely next to the lanes that they feed.
#
# A strip along the south edge stays outside the regions for the buffers of
# the register and scan pins there.
set south_strip 5.0
set centre_west [expr {$residual_east + $region_halo}]
set centre_east $keepout_west
set centre_low  $south_strip
set centre_high [expr {$line_south - $region_halo}]
if {$centre_east <= $centre_west || $centre_high <= $centre_low} {
    error "regions: no centre left between the macros and the keep-out"
}

# Column widths follow each unit's cell area over a target density. The
# window gets a lower one, because its selects fan every reference sample
# out over many tracks for few cells.
set region_plan {
    reference   u_reference.*  0.45
    window      u_window.*     0.35
}

proc unit_cells {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    return $area
}

set needed [dict create]
set members [dict create]
foreach {name pattern density} $region_plan {
    set insts [unit_cells $pattern]
    if {[llength $insts] == 0} { error "regions: no cells match $pattern" }
    dict set members $name $insts
    dict set needed $name [expr {[cell_area $insts] / $density}]
}
set total_needed [tcl::mathop::+ {*}[dict values $needed]]
set centre_width [expr {$centre_east - $centre_west}]

# Where the centre holds more than the plan needs, the columns take their
# own width against its east edge, so that the window stays beside the lanes
# and the ground left over lies at the west, where units outside the plan
# may use it. Where it holds less, they share the whole centre in proportion
# to their need and all fill beyond their density by the same factor.
set centre_height [expr {$centre_high - $centre_low}]
set centre_area   [expr {$centre_width * $centre_height}]
set overfill      [expr {max(1.0, $total_needed / $centre_area)}]
puts [format "regions: centre (%.1f, %.1f) to (%.1f, %.1f) um, %.0f um2 for %.0f um2 at the plan's densities (%.0f%%)" \
    $centre_west $centre_low $centre_east $centre_high $centre_area $total_needed \
    [expr {100.0 * $total_needed / $centre_area}]]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# Each region is a fence for global placement. place_global.tcl releases the
# members afterwards, so that repair and legalization may place buffers
# there, and keeps the boxes, which the congestion check and the floorplan
# picture read by name.
set x [expr {$centre_east - $total_needed / $overfill / $centre_height}]
foreach {name pattern density} $region_plan {
    set width [expr {[dict get $needed $name] / $overfill / $centre_height}]
    set box [list $x $centre_low [expr {$x + $width}] $centre_high]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] {
        $group addInst $inst
    }
    set insts [dict get $members $name]
    puts [format "regions: %-10s %6d cells %7.1f um2 in (%.1f, %.1f) to (%.1f, %.1f) um, %.0f%% full" \
        $name [llength $insts] [cell_area $insts] {*}$box \
        [expr {100.0 * [cell_area $insts] / ($width * $centre_height)}]]
    set x [expr {$x + $width}]
}
