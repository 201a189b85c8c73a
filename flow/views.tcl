# =============================================================================
# views.tcl           Timing view of one corner and the abstract
# =============================================================================

# The session loads one corner alone (IREC_CORNER), because with both loaded
# the fast view takes the slow delays. The constraints are the functional
# ones without set_driving_cell (VIEW_SDC), since the model would count the
# port's driving cell into every arc.
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
read_db $build/final/irec.odb
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final/irec.spef

set corner [lindex $corners 0]
set tag    [string tolower [dict get $corner_tag $corner]]
file mkdir $build/views
write_timing_model -corner $corner -library_name irec_$tag -cell_name irec $build/views/irec_$tag.lib

# Every layer that the block uses is blocked whole here, and make views then
# opens the keep-out on M1 to M4 (scripts/abstract_lef.py).
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/irec.lef
}
