# =============================================================================
# worst_paths.tcl     Worst setup paths at SS, by unit
# =============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

# The stage comes from PATHS_STAGE, and its parasitics from PATHS_SPEF when
# they exist. Each path is classed by the units of its start and end.
set stage $::env(PATHS_STAGE)
set clock_tree_built 1
read_stage $stage
if {[info exists ::env(PATHS_SPEF)]} {
    read_spef $::env(PATHS_SPEF)
}

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(g_lane)\[\d+\]} $name]} { return lanes }
    if {[regexp {^(u_[a-z_]+)[\./]} $name -> unit]} { return $unit }
    if {[$pin is_top_level_port]} { return port }
    return top
}

set report [open $build/reports/worst_paths_[file tail $stage].txt w]
puts $report "Worst 20 setup paths at SS in func, stage $stage"
puts $report ""
set classes [dict create]
set found {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [$path endpoint]]
    if {[dict exists $found $endpoint]} continue
    dict set found $endpoint [list [expr {[$path slack] * 1e12}] [unit_of [$path startpoint]] [unit_of [$path endpoint]]]
}
set worst [lrange [lsort -real -index {1 0} -stride 2 $found] 0 39]
foreach {endpoint item} $worst {
    lassign $item slack start end
    puts $report [format "%8.1f ps  %-16s to %-16s %s" $slack $start $end $endpoint]
    dict lappend classes "$start to $end" $slack
}
puts $report ""
puts $report "class                                      paths  worst (ps)"
dict for {class slacks} $classes {
    puts $report [format "%-42s %5d  %9.1f" $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $report
puts "worst_paths: [expr {[llength $worst] / 2}] paths in $build/reports/worst_paths_[file tail $stage].txt"
