// =============================================================================
// irec_metal_tie.sv   Constant bit kept as its own tie cell
// =============================================================================

module irec_metal_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
