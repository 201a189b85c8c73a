# =============================================================================
# irec_func_layout.sdc  Port hold margin for the layout only
# =============================================================================

# The block's timing model reads hold at the input ports about 10 ps worse
# than flat timing of the layout does, so the SoC would see misses that
# sign-off does not. Layout repair therefore takes the data inputs' minimum
# external delay 12 ps early. Sign-off and the views read irec_func.sdc alone.
source /opt/signoff/sdc.tcl

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

set_input_delay {*}$core_clock     -min -12 [get_ports {desc_valid desc_data* rst_n res_valid res_data* res_first res_picture* rec_ready}]
set_input_delay {*}$register_clock -min -12 [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
