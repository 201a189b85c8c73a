# =============================================================================
# load_path.tcl       Reference file load path, stage by stage
# =============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set stage $::env(PATHS_STAGE)
set clock_tree_built 1
read_stage $stage
if {[info exists ::env(PATHS_SPEF)]} {
    read_spef $::env(PATHS_SPEF)
}

set report_file $build/reports/load_path_[file tail $stage].txt
set fields {slew cap fanout input_pins}
set file_enables [concat [get_pins -quiet {u_reference.g_file*stored*/D}] \
                      [get_pins -quiet {u_reference.g_file*u_gate.u_icg/ENA}]]
set load_register [get_cells -quiet {u_sequencer.reference_load*}]

# Worst path into the file's registers, from wherever it starts
report_checks -path_delay max -to $file_enables -format full_clock_expanded \
    -fields $fields -digits 1 > $report_file

# With the register in place: its cone, and the tree behind it
if {[llength $load_register] > 0} {
    set data_pin  [get_pins {u_sequencer.reference_load*/D}]
    set clock_pin [get_pins {u_sequencer.reference_load*/CLK}]
    report_checks -path_delay max -to $data_pin -format full_clock_expanded \
        -fields $fields -digits 1 >> $report_file
    report_checks -path_delay max -from $clock_pin -to $file_enables \
        -format full_clock_expanded -fields $fields -digits 1 >> $report_file
}
# From the head of the job-start cone, the flight counter that feeds the
# residual compare
report_checks -path_delay max -from [get_pins {u_sequencer.flight[0]*/CLK}] -to $file_enables \
    -format full_clock_expanded -fields $fields -digits 1 >> $report_file
puts "load_path: $report_file"
