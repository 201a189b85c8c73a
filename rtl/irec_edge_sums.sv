// =============================================================================
// irec_edge_sums.sv   Running side sums and moments of the edges
// =============================================================================

module irec_edge_sums
  import irec_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // Fetch progress of the reference builder
  input  logic                           fetch_start,
  input  logic     [2:0]                 fetch_log2_width,
  input  logic     [2:0]                 fetch_log2_height,
  input  logic                           fetch_setup,
  input  logic                           fetch_pad,
  input  logic                           fetch_staged,
  input  logic                           fetch_left_staged,
  input  logic     [7:0]                 above_count,
  input  logic     [7:0]                 left_count,
  input  sample_t                        above_last,
  input  sample_t                        left_last,

  // Returned chunks
  input  logic                           above_chunk_valid,
  input  logic     [3:0]                 above_chunk_index,
  input  sample_t  [15:0]                above_chunk,
  input  logic                           left_chunk_valid,
  input  logic     [3:0]                 left_chunk_index,
  input  sample_t  [15:0]                left_chunk,

  // Staged edges from reconstruction, and the staged load
  input  logic                           stage_valid,
  input  logic                           stage_first,
  input  logic     [5:0]                 stage_index,
  input  logic     [7:0]                 stage_mask,
  input  sample_t  [7:0]                 stage_data,
  input  logic                           reference_load,

  // Sums and first moments of the job in the reference file
  output logic     [15:0]                above_sum,
  output logic     [21:0]                above_moment,
  output logic     [15:0]                left_sum,
  output logic     [21:0]                left_moment
);

  localparam sample_t DEFAULT_SAMPLE = 10'd512;

  // Samples of one stage write: eight only at 8 lanes
  localparam int STAGE_SAMPLES = LANES;

  // ---------------------------------------------------------------------------
  // Side sizes and padding constants
  // ---------------------------------------------------------------------------

  // Sizes and counts are whole units of four positions. A side of b units
  // with a units fetched is padded over positions 4a + 1 to 4b, whose sum is
  // 2 (4 (b^2 - a^2) + (b - a)).
  logic [2:0]  above_log2;
  logic [2:0]  left_log2;
  logic [4:0]  above_limit;
  logic [4:0]  left_limit;
  logic [4:0]  above_pad_units;
  logic [4:0]  left_pad_units;
  logic [10:0] above_pad_positions;
  logic [10:0] left_pad_positions;

  function automatic logic [4:0] side_limit(input logic [7:0] count, input logic [2:0] log2_size);
    logic [5:0] units;
    logic [5:0] size_units;
    units      = count[7:2];
    size_units = 6'd1 << (log2_size - 3'd2);
    return 5'((units < size_units) ? units : size_units);
  endfunction

  function automatic logic [10:0] pad_positions(input logic [4:0] limit, input logic [2:0] log2_size);
    logic [10:0] size_units;
    logic [10:0] size_square;
    logic [9:0]  fetched_square;
    size_units     = 11'd1 << (log2_size - 3'd2);
    size_square    = 11'd1 << {log2_size - 3'd2, 1'b0};
    fetched_square = limit * limit;
    return ((size_square - 11'(fetched_square)) << 2) + size_units - 11'(limit);
  endfunction

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      above_log2 <= fetch_log2_width;
      left_log2  <= fetch_log2_height;
    end
  end

  logic setup_clk;

  irec_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (fetch_setup),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    above_limit         <= side_limit(above_count, above_log2);
    left_limit          <= side_limit(left_count, left_log2);
    above_pad_units     <= 5'((6'd1 << (above_log2 - 3'd2)) - 6'(side_limit(above_count, above_log2)));
    left_pad_units      <= 5'((6'd1 << (left_log2 - 3'd2)) - 6'(side_limit(left_count, left_log2)));
    above_pad_positions <= pad_positions(side_limit(above_count, above_log2), above_log2);
    left_pad_positions  <= pad_positions(side_limit(left_count, left_log2), left_log2);
  end

  // ---------------------------------------------------------------------------
  // Fetched sides: chunk and pad terms
  // ---------------------------------------------------------------------------

  // Each returned chunk is copied, with its positions past the limit cleared,
  // before its term is formed, because the chunk select behind the line
  // buffer leaves no time for the adder tree.
  function automatic sample_t [15:0] chunk_used(input sample_t [15:0] chunk,
                                                input logic [3:0] index,
                                                input logic [4:0] limit);
    for (int k = 0; k < 16; k++) begin
      chunk_used[k] = ({2'b00, index, 2'b00} + 8'(k / 4) < {3'b000, limit}) ? chunk[k] : '0;
    end
  endfunction

  logic             above_copy_valid;
  logic     [1:0]   above_copy_index;
  sample_t  [15:0]  above_copy;
  logic             left_copy_valid;
  logic     [1:0]   left_copy_index;
  sample_t  [15:0]  left_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_copy_valid <= 1'b0;
      left_copy_valid  <= 1'b0;
    end else begin
      above_copy_valid <= above_chunk_valid;
      left_copy_valid  <= left_chunk_valid;
    end
  end

  logic above_copy_clk;
  logic left_copy_clk;

  irec_clock_gate u_above_copy_gate (
    .clk         (clk),
    .enable      (above_chunk_valid),
    .test_enable (scan_en),
    .gated_clk   (above_copy_clk)
  );

  irec_clock_gate u_left_copy_gate (
    .clk         (clk),
    .enable      (left_chunk_valid),
    .test_enable (scan_en),
    .gated_clk   (left_copy_clk)
  );

  // Chunks 4 and up lie past every limit, so two index bits are kept.
  always_ff @(posedge above_copy_clk) begin
    above_copy_index <= above_chunk_index[1:0];
    above_copy       <= chunk_used(above_chunk, above_chunk_index, above_limit);
  end

  always_ff @(posedge left_copy_clk) begin
    left_copy_index <= left_chunk_index[1:0];
    left_copy       <= chunk_used(left_chunk, left_chunk_index, left_limit);
  end

  // Chunk c holds positions 16c + 1 to 16c + 16. Its term is kept as two
  // halves of eight samples, each with its sum and its moment with weights
  // 1 to 8, taken bit by bit so that each is one short adder tree. The
  // accumulator adds the 8 and 16c parts.
  function automatic logic [57:0] chunk_term(input sample_t [15:0] chunk);
    logic [1:0][12:0] sum;
    logic [1:0][15:0] moment;
    sum    = '0;
    moment = '0;
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < 8; k++) begin
        sum[half] = sum[half] + 13'(chunk[8 * half + k]);
        for (int b = 0; b < 4; b++) begin
          if (((k + 1) >> b) % 2 == 1) begin
            moment[half] = moment[half] + (16'(chunk[8 * half + k]) << b);
          end
        end
      end
    end
    return {sum[1], moment[1], sum[0], moment[0]};
  endfunction

  logic [57:0]      above_chunk_term;
  logic [57:0]      left_chunk_term;
  sample_t          above_pad;
  sample_t          left_pad;

  assign above_chunk_term = chunk_term(above_copy);
  assign left_chunk_term  = chunk_term(left_copy);
  assign above_pad        = (above_count == 8'd0) ? DEFAULT_SAMPLE : above_last;
  assign left_pad         = (left_count == 8'd0) ? DEFAULT_SAMPLE : left_last;

  logic             above_term_valid;
  logic [1:0]       above_term_chunk;
  logic [15:0]      above_term_sum;
  logic [21:0]      above_term_moment;
  logic [12:0]      above_term_high_sum;
  logic [15:0]      above_term_high_moment;
  logic             left_term_valid;
  logic [1:0]       left_term_chunk;
  logic [15:0]      left_term_sum;
  logic [21:0]      left_term_moment;
  logic [12:0]      left_term_high_sum;
  logic [15:0]      left_term_high_moment;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_term_valid <= 1'b0;
      left_term_valid  <= 1'b0;
    end else begin
      above_term_valid <= above_copy_valid || fetch_pad;
      left_term_valid  <= left_copy_valid || fetch_pad;
    end
  end

  logic above_term_clk;
  logic left_term_clk;

  irec_clock_gate u_above_term_gate (
    .clk         (clk),
    .enable      (above_copy_valid || fetch_pad),
    .test_enable (scan_en),
    .gated_clk   (above_term_clk)
  );

  irec_clock_gate u_left_term_gate (
    .clk         (clk),
    .enable      (left_copy_valid || fetch_pad),
    .test_enable (scan_en),
    .gated_clk   (left_term_clk)
  );

  // The last chunk's term is taken at least one cycle before the pad.
  always_ff @(posedge above_term_clk) begin
    if (above_copy_valid) begin
      above_term_chunk       <= above_copy_index;
      above_term_sum         <= 16'(above_chunk_term[28:16]);
      above_term_moment      <= 22'(above_chunk_term[15:0]);
      above_term_high_sum    <= above_chunk_term[57:45];
      above_term_high_moment <= above_chunk_term[44:29];
    end else begin
      above_term_chunk       <= '0;
      above_term_sum         <= 16'({above_pad, 2'b00} * 12'(above_pad_units));
      above_term_moment      <= 22'(above_pad * above_pad_positions) << 1;
      above_term_high_sum    <= '0;
      above_term_high_moment <= '0;
    end
  end

  always_ff @(posedge left_term_clk) begin
    if (left_copy_valid) begin
      left_term_chunk       <= left_copy_index;
      left_term_sum         <= 16'(left_chunk_term[28:16]);
      left_term_moment      <= 22'(left_chunk_term[15:0]);
      left_term_high_sum    <= left_chunk_term[57:45];
      left_term_high_moment <= left_chunk_term[44:29];
    end else begin
      left_term_chunk       <= '0;
      left_term_sum         <= 16'({left_pad, 2'b00} * 12'(left_pad_units));
      left_term_moment      <= 22'(left_pad * left_pad_positions) << 1;
      left_term_high_sum    <= '0;
      left_term_high_moment <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Fetched sides: accumulators
  // ---------------------------------------------------------------------------

  logic [15:0]      above_fetched_sum;
  logic [21:0]      above_fetched_moment;
  logic [15:0]      left_fetched_sum;
  logic [21:0]      left_fetched_moment;
  logic [15:0]      above_fetched_sum_next;
  logic [21:0]      above_fetched_moment_next;
  logic [15:0]      left_fetched_sum_next;
  logic [21:0]      left_fetched_moment_next;

  always_comb begin
    above_fetched_sum_next    = above_fetched_sum;
    above_fetched_moment_next = above_fetched_moment;
    left_fetched_sum_next     = left_fetched_sum;
    left_fetched_moment_next  = left_fetched_moment;
    if (above_term_valid) begin
      above_fetched_sum_next    = above_fetched_sum + above_term_sum + 16'(above_term_high_sum);
      above_fetched_moment_next = above_fetched_moment + above_term_moment + 22'(above_term_high_moment)
                                + (22'(above_term_high_sum) << 3)
                                + ((22'(above_term_chunk) * (22'(above_term_sum) + 22'(above_term_high_sum))) << 4);
    end
    if (left_term_valid) begin
      left_fetched_sum_next    = left_fetched_sum + left_term_sum + 16'(left_term_high_sum);
      left_fetched_moment_next = left_fetched_moment + left_term_moment + 22'(left_term_high_moment)
                               + (22'(left_term_high_sum) << 3)
                               + ((22'(left_term_chunk) * (22'(left_term_sum) + 22'(left_term_high_sum))) << 4);
    end
  end

  logic fetched_clk;

  irec_clock_gate u_fetched_gate (
    .clk         (clk),
    .enable      (fetch_start || above_term_valid || left_term_valid),
    .test_enable (scan_en),
    .gated_clk   (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    if (fetch_start) begin
      above_fetched_sum    <= '0;
      above_fetched_moment <= '0;
      left_fetched_sum     <= '0;
      left_fetched_moment  <= '0;
    end else begin
      above_fetched_sum    <= above_fetched_sum_next;
      above_fetched_moment <= above_fetched_moment_next;
      left_fetched_sum     <= left_fetched_sum_next;
      left_fetched_moment  <= left_fetched_moment_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Staged side
  // ---------------------------------------------------------------------------

  // Sample k of a stage write is position stage_index + k + 1. The write's
  // sum and local moment are registered, so that the stage_index product
  // stays off the path from R.
  logic [13:0]      stage_sum;
  logic [15:0]      stage_moment;

  always_comb begin
    stage_sum    = '0;
    stage_moment = '0;
    for (int k = 0; k < STAGE_SAMPLES; k++) begin
      sample_t sample;
      sample    = stage_mask[k] ? stage_data[k] : '0;
      stage_sum = stage_sum + 14'(sample);
      for (int b = 0; b < 4; b++) begin
        if (((k + 1) >> b) % 2 == 1) begin
          stage_moment = stage_moment + (16'(sample) << b);
        end
      end
    end
  end

  logic             stage_term_valid;
  logic             stage_term_first;
  logic [3:0]       stage_term_unit;
  logic [13:0]      stage_term_sum;
  logic [15:0]      stage_term_moment;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_term_valid <= 1'b0;
    end else begin
      stage_term_valid <= stage_valid;
    end
  end

  logic stage_term_clk;

  irec_clock_gate u_stage_term_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_term_clk)
  );

  always_ff @(posedge stage_term_clk) begin
    stage_term_first  <= stage_first;
    stage_term_unit   <= stage_index[5:2];
    stage_term_sum    <= stage_sum;
    stage_term_moment <= stage_moment;
  end

  logic [15:0]      staged_sum;
  logic [21:0]      staged_moment;
  logic [15:0]      staged_sum_next;
  logic [21:0]      staged_moment_next;

  always_comb begin
    staged_sum_next    = staged_sum;
    staged_moment_next = staged_moment;
    if (stage_term_valid) begin
      staged_sum_next    = (stage_term_first ? 16'd0 : staged_sum) + 16'(stage_term_sum);
      staged_moment_next = (stage_term_first ? 22'd0 : staged_moment) + 22'(stage_term_moment)
                         + ((22'(stage_term_unit) * 22'(stage_term_sum)) << 2);
    end
  end

  logic staged_clk;

  irec_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (stage_term_valid),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_sum    <= staged_sum_next;
    staged_moment <= staged_moment_next;
  end

  // ---------------------------------------------------------------------------
  // Sums of the job
  // ---------------------------------------------------------------------------

  // The set is loaded in the cycle after the file's last write, the pad of a
  // direct fetch or the staged load, and holds for every segment of the job.
  logic direct_loaded;
  logic staged_loaded;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      direct_loaded <= 1'b0;
      staged_loaded <= 1'b0;
    end else begin
      direct_loaded <= fetch_pad && !fetch_staged;
      staged_loaded <= reference_load;
    end
  end

  logic job_clk;

  irec_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (direct_loaded || staged_loaded),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (staged_loaded && fetch_left_staged) begin
      above_sum    <= above_fetched_sum_next;
      above_moment <= above_fetched_moment_next;
      left_sum     <= staged_sum_next;
      left_moment  <= staged_moment_next;
    end else if (staged_loaded) begin
      above_sum    <= staged_sum_next;
      above_moment <= staged_moment_next;
      left_sum     <= left_fetched_sum_next;
      left_moment  <= left_fetched_moment_next;
    end else begin
      above_sum    <= above_fetched_sum_next;
      above_moment <= above_fetched_moment_next;
      left_sum     <= left_fetched_sum_next;
      left_moment  <= left_fetched_moment_next;
    end
  end

endmodule
