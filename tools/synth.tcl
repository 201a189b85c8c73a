# =============================================================================
# synth.tcl           Synthesis of irec at the slow corner
# =============================================================================

# Words: netlist folder, SDC, then the RTL files with the package first.
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform  $env(PLATFORM_DIR)
set threads   $env(THREADS)
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the SRAM's own view comes last.
set libraries {}
foreach vt {L R SL} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
read_liberty {*}$libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# Scan flops and clock gates come later or from the RTL. DFFHQx4 and the
# asynchronous flop have no scan twin, and latches are not used.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQx4* DFFASRHQN*
    DHL* DLL*
}

# A metal-only ECO maps its changed logic onto spare cells, so its mapping
# netlist is built from the kinds that the spare islands hold (IREC_SYNTH_CELLS)
# with plain flops and ties beside them.
if {[info exists ::env(IREC_SYNTH_CELLS)]} {
    set_dont_use *
    unset_dont_use [concat $::env(IREC_SYNTH_CELLS) DFFHQNx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R]
}

set_thread_count $threads

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top irec {*}$rtl_files

# Registers keep their names and polarity so that the scan swap and the
# equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units stay as groups of cells so that the netlist can be counted by unit,
# while logic is still optimized across their borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that the RTL places stay, also those held open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages
report_results
report_results       > $out_dir/results.txt
report_cell_usage    > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/irec.v
