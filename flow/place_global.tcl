# =============================================================================
# place_global.tcl    Port buffers and timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_spares

# Every port that switches gets its own buffer at the edge. buffer_ports
# passes over scan_en, which case analysis holds, so its buffer is added by
# hand ahead of the tree that repair builds behind it.
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer -net_name scan_en_tree

# The scan outputs are held low in func, so they get their buffers by hand
# too. In shift they switch into the SoC's chain wiring.
for {set chain 0} {$chain < 16} {incr chain} {
    insert_buffer -net [get_nets -of_objects [get_ports [format {scan_out[%d]} $chain]]] \
        -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_out_buffer_$chain -net_name scan_out_driven_$chain
}

# Regions of the reference data flow
source [file join [file dirname [info script]] regions.tcl]

# The free area outside the SRAMs is about one third full, so the target
# density spreads the logic over it to leave room for the window buses. At
# 0.60 the window network's east-west buses overflowed the global routes.
# The window's eight- and nine-input selects keep a site free on each side,
# because their pins crowded the tracks where they stood together.
set wide_cells [get_lib_cells {*/OA33*_ASAP7_* */AO33*_ASAP7_* */OA222*_ASAP7_* */AO222*_ASAP7_*}]
set_placement_padding -masters [lsort -unique [lmap cell $wide_cells { get_name $cell }]] -left 1 -right 1
global_placement -timing_driven -density 0.50

# The fences have done their work once the units are spread. Their members
# are released, so that later buffers may stand anywhere, and the boxes stay
# as guides for the reports.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    $region setRegionType SUGGESTED
}

estimate_parasitics -placement
report_stage 4_global
save_stage 4_global
