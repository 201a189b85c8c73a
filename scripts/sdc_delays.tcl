# =============================================================================
# sdc_delays.tcl      Port delays of one SDC as a timer reads it
# =============================================================================

# A hand-off SDC is read in the timer alone, on the hand-off netlist and the
# kit's Liberty, as the SoC would, with nothing else sourced. The constraints
# as read are written out (SDC_OUT).
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set tag      $::env(SDC_CORNER)

# -----------------------------------------------------------------------------
# Kit Liberty of the corner
# -----------------------------------------------------------------------------

set library_date {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {L R SL} {
    dict for {family date} $library_date {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_$date
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_verilog $::env(SDC_NETLIST)
link_design irec

# The hand-off SDC must stand alone, so any file that it sources fails.
rename source builtin_source
proc source {args} {
    error "source $args: the SDC reads another file"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Messages between the two marks belong to the SDC.
puts "sdc_delays: reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
    puts "sdc_delays: error: $message"
    exit 1
}
puts "sdc_delays: read $sdc_file"

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
