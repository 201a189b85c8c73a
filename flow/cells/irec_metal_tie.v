// =============================================================================
// irec_metal_tie.v    Metal revision bit as a kit tie cell
// =============================================================================

// Synthesis reads this module in place of rtl/irec_metal_tie.sv. A tie cell
// that the source instantiates is kept, so each METAL bit stays its own cell
// while the logic around it is optimized as usual.
module irec_metal_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_cell (.H(value));
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_cell (.L(value));
  end

endmodule
