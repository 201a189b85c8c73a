# =============================================================================
# outline_one_site.tcl  Outline one site wider than the rule
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [outline_rule $frozen_area] width height
set width [expr {$width + $site_width}]
puts [format "fault: outline set to %.3f x %.3f um" $width $height]

$block setDieArea [odb::new_Rect 0 0 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
