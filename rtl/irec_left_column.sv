// =============================================================================
// irec_left_column.sv Right-edge samples of the CTU row
// =============================================================================

module irec_left_column
  import irec_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // Writes from reconstruction, sample k to row write_row + k
  input  logic                           write_valid,
  input  logic     [6:0]                 write_row,
  input  logic     [7:0]                 write_mask,
  input  sample_t  [7:0]                 write_data,

  // Reads for the reference builder, rows read_row to read_row + 15
  input  logic     [6:0]                 read_row,
  output sample_t  [15:0]                read_data
);

  sample_t [127:0]    column;
  logic    [127:0]    row_enable;
  sample_t [127:0]    row_next;
  sample_t [3:0][3:0] bank_unit;
  logic    [2:0]      block;
  logic    [1:0]      quarter;

  // ---------------------------------------------------------------------------
  // Flop array
  // ---------------------------------------------------------------------------

  // Writes start on a multiple of four rows, so each row takes one of two
  // samples. No reset: a row is written before any job reads it as available.
  // Reconstruction writes at most four rows a cycle at 4 lanes, so the
  // second sample exists only at 8 lanes.
  always_comb begin
    for (int row = 0; row < 128; row++) begin
      row_enable[row] = 1'b0;
      row_next[row]   = write_data[row % 4];
      if (write_valid && write_row[6:2] == 5'(row / 4) && write_mask[row % 4]) begin
        row_enable[row] = 1'b1;
      end else if (LANES == 8 && write_valid && write_row[6:2] + 5'd1 == 5'(row / 4) && write_mask[4 + row % 4]) begin
        row_enable[row] = 1'b1;
        row_next[row]   = write_data[4 + row % 4];
      end
    end
  end

  for (genvar row = 0; row < 128; row++) begin : g_row
    logic    row_clk;
    sample_t stored;

    irec_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= row_next[row];
    end

    assign column[row] = stored;
  end


  // ---------------------------------------------------------------------------
  // Read: one unit of four rows from each bank, then a rotation
  // ---------------------------------------------------------------------------

  // Bank b holds the units of four rows whose index is b modulo 4. The four
  // units from read_row on lie in four different banks, so each bank selects
  // one unit and the rotation by read_row[3:2] puts them in order. Units past
  // the last row read zero.
  assign block   = read_row[6:4];
  assign quarter = read_row[3:2];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [3:0] unit_block;
      unit_block = 4'(block) + ((2'(bank) < quarter) ? 4'd1 : 4'd0);
      for (int k = 0; k < 4; k++) begin
        bank_unit[bank][k] = unit_block[3] ? '0 : column[{unit_block[2:0], 2'(bank), 2'(k)}];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      read_data[k] <= bank_unit[2'(k / 4) + quarter][k % 4];
    end
  end

endmodule
