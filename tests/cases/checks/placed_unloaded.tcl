# =============================================================================
# placed_unloaded.tcl  One scan flop cut from its loads
# =============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
    puts "fault: [$inst getName] loses its output net"
    [$inst findITerm QN] disconnect
    break
}
