# =============================================================================
# placed_spare_untied.tcl  One spare gate with an input left open
# =============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_nand2* [$inst getName]]} continue
    puts "fault: [$inst getName] loses the tie on its input A"
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [$inst findITerm A] disconnect
    break
}
