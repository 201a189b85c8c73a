# =============================================================================
# irec_func.sdc       Functional mode constraints
# =============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period 888.889 [get_ports clk]
create_clock -name reg_clk -period 5000    [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# The register port handshake crosses through two-flop synchronizers, and the
# address, write data and read data are held while they are sampled. Every
# crossing path is bounded by one core period so that the held words settle
# before the synchronized request or acknowledge can use them. Hold is not
# checked because the two clocks have no fixed phase.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds scan_en low, which closes the scan port gating and
# opens every clock gate's test enable.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the block's registers.
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Descriptors and core reset
set descriptor_inputs [get_ports {desc_valid desc_data* rst_n}]
set_input_delay  {*}$core_clock -max 400 $descriptor_inputs
set_input_delay  {*}$core_clock -min 0   $descriptor_inputs
set_output_delay {*}$core_clock -max 400 [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0   [get_ports desc_ready]

# Residuals
set residual_inputs [get_ports {res_valid res_data* res_first res_picture*}]
set_input_delay  {*}$core_clock -max 360 $residual_inputs
set_input_delay  {*}$core_clock -min 0   $residual_inputs
set_output_delay {*}$core_clock -max 360 [get_ports res_ready]
set_output_delay {*}$core_clock -min 0   [get_ports res_ready]

# Reconstructed samples
set sample_outputs [get_ports {rec_valid rec_data*}]
set_input_delay  {*}$core_clock -max 445 [get_ports rec_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports rec_ready]
set_output_delay {*}$core_clock -max 445 $sample_outputs
set_output_delay {*}$core_clock -min 0   $sample_outputs

# Register port
set register_inputs  [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$register_clock -max 2000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs

# Scan ports are gated off in this mode, and their budget only bounds any
# path that the gating leaves. Chains 0 to 14 shift on clk and chain 15 on
# reg_clk, so each chain's ports take the budget on its own clock.
set_input_delay {*}$core_clock -max 400 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0   [get_ports scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_clock [expr {$chain < 15 ? $core_clock : $register_clock}]
    set_input_delay  {*}$chain_clock -max 400 [get_ports [format {scan_in[%d]} $chain]]
    set_input_delay  {*}$chain_clock -min 0   [get_ports [format {scan_in[%d]} $chain]]
    set_output_delay {*}$chain_clock -max 400 [get_ports [format {scan_out[%d]} $chain]]
    set_output_delay {*}$chain_clock -min 0   [get_ports [format {scan_out[%d]} $chain]]
}
