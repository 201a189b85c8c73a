../../../rtl/irec_clock_gate.sv
../../../tb/models/ICGx1_ASAP7_75t_R.sv
../../../rtl/irec_sequencer.sv
../../../rtl/irec_edge_sums.sv
../../../rtl/irec_reference.sv
../../../rtl/irec_left_column.sv
../../../rtl/irec_reconstruct.sv
tb_control.sv
