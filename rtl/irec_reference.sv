// =============================================================================
// irec_reference.sv   Reference file, padding, corner store and staging
// =============================================================================

module irec_reference
  import irec_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // Job requests from the sequencer
  input  logic                           fetch_valid,
  output logic                           fetch_ready,
  input  logic     [10:0]                fetch_x,
  input  logic     [10:0]                fetch_y,
  input  logic     [2:0]                 fetch_log2_width,
  input  logic     [2:0]                 fetch_log2_height,
  input  logic                           fetch_by_columns,
  input  logic     [5:0]                 fetch_above_units,
  input  logic     [5:0]                 fetch_left_units,
  input  logic                           fetch_corner,
  input  logic                           fetch_left_staged,
  input  logic                           fetch_above_staged,
  input  logic                           fetch_ctu_start,
  output logic                           fetch_done,
  input  logic                           reference_load,

  // Line buffer reads
  output logic                           lb_read_valid,
  input  logic                           lb_read_ready,
  output logic     [9:0]                 lb_read_word,
  input  logic                           lb_data_valid,
  input  sample_t  [35:0]                lb_data,

  // Left column reads, data one cycle later
  output logic     [6:0]                 left_read_row,
  input  sample_t  [15:0]                left_read_data,

  // Edge write-back from reconstruction
  input  logic                           stage_valid,
  input  logic                           stage_first,
  input  logic     [5:0]                 stage_index,
  input  logic     [7:0]                 stage_mask,
  input  sample_t  [7:0]                 stage_data,
  input  logic     [1:0]                 corner_valid,
  input  logic     [1:0][6:0]            corner_index,
  input  sample_t  [1:0]                 corner_data,

  // Reference file, stable for the job
  output sample_t  [REF_SIZE-1:0]        reference_file,

  // Sums and first moments of the job's sides
  output logic     [15:0]                above_sum,
  output logic     [21:0]                above_moment,
  output logic     [15:0]                left_sum,
  output logic     [21:0]                left_moment
);

  localparam sample_t DEFAULT_SAMPLE = 10'd512;
  localparam int      QUADS          = LANES / 4;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    READ,
    PAD
  } state_t;

  state_t           state;

  // Request
  logic    [10:0]   request_x;
  logic    [4:0]    request_y;
  logic             request_by_columns;
  logic    [7:0]    above_count;
  logic    [7:0]    left_count;
  logic             request_corner;
  logic             request_staged;
  logic             request_left_staged;

  // Read progress
  logic    [3:0]    above_chunks;
  logic    [3:0]    left_chunks;
  logic    [3:0]    lb_issued;
  logic    [3:0]    lb_returned;
  logic    [3:0]    left_issued;
  logic    [3:0]    left_returned;
  logic    [9:0]    lb_word;
  logic    [1:0]    lb_offset;
  logic    [1:0][3:0] lb_pipe_chunk;
  logic    [1:0][1:0] lb_pipe_offset;
  logic             left_pipe_valid;
  logic    [3:0]    left_pipe_chunk;
  logic    [20:0]   third_product;

  // Returned chunks
  sample_t [15:0]   above_chunk;
  sample_t [15:0]   left_chunk;
  logic             above_chunk_valid;
  logic             left_chunk_valid;
  logic    [3:0]    above_chunk_index;
  logic    [3:0]    left_chunk_index;
  sample_t          above_first;
  sample_t          above_last;
  sample_t          left_first;
  sample_t          left_last;
  sample_t          corner_value;

  // Side buses of the file
  sample_t [15:0]   top_chunk;
  sample_t [15:0]   bottom_chunk;
  logic             top_chunk_valid;
  logic             bottom_chunk_valid;
  logic    [3:0]    top_chunk_index;
  logic    [3:0]    bottom_chunk_index;
  logic    [7:0]    top_count;
  logic    [7:0]    bottom_count;
  sample_t          top_pad;
  sample_t          bottom_pad;
  sample_t          corner_fill;

  // Next-job buffer and the staged load
  sample_t [31:0]   next_buffer;
  sample_t          next_corner;
  logic             next_corner_known;
  logic    [7:0]    next_count;
  logic    [31:0]   top_padded;
  logic    [31:0]   bottom_padded;
  logic    [7:0]    next_padded;
  logic    [35:0]   lazy_above_hit;
  logic    [35:0]   lazy_left_hit;
  sample_t          next_pad;
  logic             load_staged_top;
  logic    [6:0]    load_length;
  sample_t          staged_pad;

  // Gated arrays
  logic    [REF_SIZE-1:0] file_enable;
  sample_t [REF_SIZE-1:0] file_next;
  logic    [REF_UPPER-1:0] top_enable;
  sample_t [REF_UPPER-1:0] top_next;
  logic    [REF_LOWER-1:0] bottom_enable;
  sample_t [REF_LOWER-1:0] bottom_next;
  logic    [31:0]   next_enable;
  sample_t [31:0]   next_data;
  logic    [63:0]   staging_enable;
  logic    [64:0]   corner_enable;
  sample_t [64:0]   corner_next;

  // Staging array and corner store
  sample_t [63:0]   staging;
  sample_t [63:0]   staging_next;
  sample_t [64:0]   corner_store;
  logic    [6:0]    corner_read_index;
  sample_t [3:0]    lazy_above;
  sample_t [3:0]    lazy_left;
  logic    [5:0]    lazy_above_unit;
  logic    [5:0]    lazy_left_unit;
  logic             lazy_above_valid;
  logic             lazy_left_valid;

  // ---------------------------------------------------------------------------
  // Request and read sequencing
  // ---------------------------------------------------------------------------

  assign fetch_ready = (state == IDLE);

  assign third_product = 21'(request_x) * 21'd683;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state               <= IDLE;
      fetch_done          <= 1'b0;
      request_x           <= '0;
      request_y           <= '0;
      request_by_columns  <= 1'b0;
      above_count         <= '0;
      left_count          <= '0;
      request_corner      <= 1'b0;
      request_staged      <= 1'b0;
      request_left_staged <= 1'b0;
      above_chunks        <= '0;
      left_chunks         <= '0;
      lb_issued           <= '0;
      lb_returned         <= '0;
      left_issued         <= '0;
      left_returned       <= '0;
      lb_word             <= '0;
      lb_offset           <= '0;
    end else begin
      fetch_done <= 1'b0;

      case (state)
        IDLE: begin
          if (fetch_valid) begin
            state               <= SETUP;
            request_x           <= fetch_x;
            request_y           <= fetch_y[4:0];
            request_by_columns  <= fetch_by_columns;
            request_corner      <= fetch_corner;
            request_staged      <= fetch_left_staged || fetch_above_staged;
            request_left_staged <= fetch_left_staged;
            lb_issued           <= '0;
            lb_returned         <= '0;
            left_issued         <= '0;
            left_returned       <= '0;
            if (fetch_above_staged) begin
              above_count <= '0;
            end else begin
              above_count <= {fetch_above_units, 2'b00};
            end
            if (fetch_left_staged) begin
              left_count <= '0;
            end else begin
              left_count <= {fetch_left_units, 2'b00};
            end
          end
        end

        SETUP: begin
          state        <= READ;
          above_chunks <= 4'((above_count + 8'd15) >> 4);
          left_chunks  <= 4'((left_count + 8'd15) >> 4);
          lb_word      <= third_product[20:11];
          lb_offset    <= 2'(request_x - 11'(third_product[20:11]) * 11'd3);
        end

        READ: begin
          if (lb_read_valid && lb_read_ready) begin
            lb_issued <= lb_issued + 4'd1;
            if (lb_offset == 2'd2) begin
              lb_word   <= lb_word + 10'd2;
              lb_offset <= 2'd0;
            end else begin
              lb_word   <= lb_word + 10'd1;
              lb_offset <= lb_offset + 2'd1;
            end
          end
          if (left_issued != left_chunks) begin
            left_issued <= left_issued + 4'd1;
          end
          if (lb_data_valid) begin
            lb_returned <= lb_returned + 4'd1;
          end
          if (left_pipe_valid) begin
            left_returned <= left_returned + 4'd1;
          end
          if (lb_returned == above_chunks && left_returned == left_chunks) begin
            state <= PAD;
          end
        end

        PAD: begin
          state      <= IDLE;
          fetch_done <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign lb_read_valid = (state == READ) && (lb_issued != above_chunks);
  assign lb_read_word  = lb_word;
  assign left_read_row = 7'({request_y, 2'b00} + {left_issued, 4'b0000});

  // Read data comes back exactly two cycles after the request was taken.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lb_pipe_chunk   <= '0;
      lb_pipe_offset  <= '0;
      left_pipe_valid <= 1'b0;
      left_pipe_chunk <= '0;
    end else begin
      lb_pipe_chunk[0]  <= lb_issued;
      lb_pipe_offset[0] <= lb_offset;
      lb_pipe_chunk[1]  <= lb_pipe_chunk[0];
      lb_pipe_offset[1] <= lb_pipe_offset[0];
      left_pipe_valid   <= (state == READ) && (left_issued != left_chunks);
      left_pipe_chunk   <= left_issued;
    end
  end

  // ---------------------------------------------------------------------------
  // Returned chunks, first and last samples
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      above_chunk[k] = lb_data[6'({lb_pipe_offset[1], 2'b00}) + 6'(k)];
    end
  end

  assign above_chunk_valid = lb_data_valid && (state == READ);
  assign above_chunk_index = lb_pipe_chunk[1];
  assign left_chunk        = left_read_data;
  assign left_chunk_valid  = left_pipe_valid;
  assign left_chunk_index  = left_pipe_chunk;

  always_ff @(posedge clk) begin
    if (above_chunk_valid && above_chunk_index == 4'd0) begin
      above_first <= above_chunk[0];
    end
    if (above_chunk_valid && above_chunk_index == 4'((above_count - 8'd1) >> 4)) begin
      above_last <= above_chunk[4'(above_count - 8'd1)];
    end
    if (left_chunk_valid && left_chunk_index == 4'd0) begin
      left_first <= left_chunk[0];
    end
    if (left_chunk_valid && left_chunk_index == 4'((left_count - 8'd1) >> 4)) begin
      left_last <= left_chunk[4'(left_count - 8'd1)];
    end
  end

  // ---------------------------------------------------------------------------
  // Side buses in the orientation of the job
  // ---------------------------------------------------------------------------

  // A job computed by columns sees the left column above the corner.
  always_comb begin
    if (request_by_columns) begin
      top_chunk          = left_chunk;
      top_chunk_valid    = left_chunk_valid && !request_staged;
      top_chunk_index    = left_chunk_index;
      top_count          = left_count;
      bottom_chunk       = above_chunk;
      bottom_chunk_valid = above_chunk_valid && !request_staged;
      bottom_chunk_index = above_chunk_index;
      bottom_count       = above_count;
    end else begin
      top_chunk          = above_chunk;
      top_chunk_valid    = above_chunk_valid && !request_staged;
      top_chunk_index    = above_chunk_index;
      top_count          = above_count;
      bottom_chunk       = left_chunk;
      bottom_chunk_valid = left_chunk_valid && !request_staged;
      bottom_chunk_index = left_chunk_index;
      bottom_count       = left_count;
    end
  end

  always_comb begin
    sample_t above_pad;
    sample_t left_pad;

    above_pad = (above_count == 8'd0) ? DEFAULT_SAMPLE : above_last;
    left_pad  = (left_count == 8'd0) ? DEFAULT_SAMPLE : left_last;

    if (request_by_columns) begin
      top_pad    = left_pad;
      bottom_pad = above_pad;
    end else begin
      top_pad    = above_pad;
      bottom_pad = left_pad;
    end

    if (request_corner) begin
      corner_fill = corner_value;
    end else if (above_count != 8'd0) begin
      corner_fill = above_first;
    end else if (left_count != 8'd0) begin
      corner_fill = left_first;
    end else begin
      corner_fill = DEFAULT_SAMPLE;
    end
  end

  // ---------------------------------------------------------------------------
  // Next-job buffer for a staged job
  // ---------------------------------------------------------------------------

  always_comb begin
    next_count = request_left_staged ? above_count : left_count;
    if (next_count == 8'd0) begin
      next_pad = DEFAULT_SAMPLE;
    end else if (request_left_staged) begin
      next_pad = above_last;
    end else begin
      next_pad = left_last;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      next_enable[i] = 1'b1;
      if (request_staged && request_left_staged && above_chunk_valid && above_chunk_index == 4'(i / 16)) begin
        next_data[i] = above_chunk[i % 16];
      end else if (request_staged && !request_left_staged && left_chunk_valid && left_chunk_index == 4'(i / 16)) begin
        next_data[i] = left_chunk[i % 16];
      end else begin
        next_data[i]   = next_pad;
        next_enable[i] = (state == PAD && request_staged && next_padded[i / 4]);
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_next
    logic    entry_clk;
    sample_t stored;

    irec_clock_gate u_gate (
      .clk         (clk),
      .enable      (next_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= next_data[i];
    end

    assign next_buffer[i] = stored;
  end


  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_corner_known <= 1'b0;
      load_staged_top   <= 1'b0;
      load_length       <= '0;
    end else if (state == IDLE && fetch_valid && (fetch_left_staged || fetch_above_staged)) begin
      next_corner_known <= fetch_corner;
      load_staged_top   <= fetch_left_staged ? fetch_by_columns : !fetch_by_columns;
      if (fetch_left_staged) begin
        load_length <= 7'd1 << fetch_log2_height;
      end else begin
        load_length <= 7'd1 << fetch_log2_width;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PAD && request_staged) begin
      next_corner <= corner_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging array
  // ---------------------------------------------------------------------------

  // Sample k of a write goes to entry stage_index + k, and stage_index is a
  // multiple of four. Samples 4 to 7 come only from a segment of eight, whose
  // stage_index is a multiple of eight, so they reach odd units only.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      staging_enable[i] = 1'b1;
      if (stage_valid && stage_index[5:2] == 4'(i / 4) && stage_mask[i % 4]) begin
        staging_next[i] = stage_data[i % 4];
      end else if (LANES == 8 && (i / 4) % 2 == 1 && stage_valid && stage_index[5:2] + 4'd1 == 4'(i / 4)
                   && stage_mask[4 + i % 4]) begin
        staging_next[i] = stage_data[4 + i % 4];
      end else begin
        staging_next[i]   = staging[i];
        staging_enable[i] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_staging
    logic    entry_clk;
    sample_t stored;

    irec_clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= staging_next[i];
    end

    assign staging[i] = stored;
  end

  always_comb begin
    case (load_length)
      7'd4:    staged_pad = staging_next[3];
      7'd8:    staged_pad = staging_next[7];
      7'd16:   staged_pad = staging_next[15];
      7'd32:   staged_pad = staging_next[31];
      default: staged_pad = staging_next[63];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Reference file
  // ---------------------------------------------------------------------------

  // Counts are whole units of four samples, so the padded entries are marked
  // unit by unit.
  assign top_padded    = ~32'h0 << top_count[7:2];
  assign bottom_padded = ~32'h0 << bottom_count[7:2];
  assign next_padded   = ~8'h0 << next_count[7:2];

  // A staged load is at least four samples long, and the next-job buffer
  // holds 32, so those inputs exist only for the entries they can write.

  // Top side, entry CORNER + 1 + i
  always_comb begin
    for (int i = 0; i < REF_UPPER; i++) begin
      top_enable[i] = 1'b1;
      top_next[i]   = top_pad;
      if (reference_load && load_staged_top) begin
        if (i < 4 || (i < 64 && 7'(i) < load_length)) begin
          top_next[i] = staging_next[i % 64];
        end else begin
          top_next[i] = staged_pad;
        end
      end else if (reference_load && i < 32) begin
        top_next[i] = next_buffer[i % 32];
      end else if (reference_load) begin
        top_enable[i] = 1'b0;
      end else if (top_chunk_valid && top_chunk_index == 4'(i / 16)) begin
        top_next[i] = top_chunk[i % 16];
      end else begin
        top_enable[i] = (state == PAD && !request_staged && top_padded[i / 4]);
      end
    end
  end

  // Bottom side, entry CORNER - 1 - i, for the first REF_LOWER samples
  always_comb begin
    for (int i = 0; i < REF_LOWER; i++) begin
      bottom_enable[i] = 1'b1;
      bottom_next[i]   = bottom_pad;
      if (reference_load && !load_staged_top) begin
        if (i < 4 || (i < 64 && 7'(i) < load_length)) begin
          bottom_next[i] = staging_next[i % 64];
        end else begin
          bottom_next[i] = staged_pad;
        end
      end else if (reference_load && i < 32) begin
        bottom_next[i] = next_buffer[i % 32];
      end else if (reference_load) begin
        bottom_enable[i] = 1'b0;
      end else if (bottom_chunk_valid && bottom_chunk_index == 4'(i / 16)) begin
        bottom_next[i] = bottom_chunk[i % 16];
      end else begin
        bottom_enable[i] = (state == PAD && !request_staged && bottom_padded[i / 4]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < REF_UPPER; i++) begin
      file_enable[REF_CORNER + 1 + i] = top_enable[i];
      file_next[REF_CORNER + 1 + i]   = top_next[i];
    end
    for (int i = 0; i < REF_LOWER; i++) begin
      file_enable[REF_CORNER - 1 - i] = bottom_enable[i];
      file_next[REF_CORNER - 1 - i]   = bottom_next[i];
    end
    file_enable[REF_CORNER] = reference_load || (state == PAD && !request_staged);
    file_next[REF_CORNER]   = reference_load ? (next_corner_known ? next_corner : staging_next[0]) : corner_fill;
  end

  for (genvar e = 0; e < REF_SIZE; e++) begin : g_file
    logic    entry_clk;
    sample_t stored;

    irec_clock_gate u_gate (
      .clk         (clk),
      .enable      (file_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= file_next[e];
    end

    assign reference_file[e] = stored;
  end

  // ---------------------------------------------------------------------------
  // Side sums of the job
  // ---------------------------------------------------------------------------

  irec_edge_sums u_edge_sums (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .fetch_start       (state == IDLE && fetch_valid),
    .fetch_log2_width  (fetch_log2_width),
    .fetch_log2_height (fetch_log2_height),
    .fetch_setup       (state == SETUP),
    .fetch_pad         (state == PAD),
    .fetch_staged      (request_staged),
    .fetch_left_staged (request_left_staged),
    .above_count       (above_count),
    .left_count        (left_count),
    .above_last        (above_last),
    .left_last         (left_last),
    .above_chunk_valid (above_chunk_valid),
    .above_chunk_index (above_chunk_index),
    .above_chunk       (above_chunk),
    .left_chunk_valid  (left_chunk_valid),
    .left_chunk_index  (left_chunk_index),
    .left_chunk        (left_chunk),
    .stage_valid       (stage_valid),
    .stage_first       (stage_first),
    .stage_index       (stage_index),
    .stage_mask        (stage_mask),
    .stage_data        (stage_data),
    .reference_load    (reference_load),
    .above_sum         (above_sum),
    .above_moment      (above_moment),
    .left_sum          (left_sum),
    .left_moment       (left_moment)
  );

  // ---------------------------------------------------------------------------
  // Corner store
  // ---------------------------------------------------------------------------

  // Samples of the row above and the column left of the CTU are written as
  // the fetches read them. Every CU that reaches the CTU's top row or left
  // column reads them before any write-back can overwrite them.
  assign corner_read_index = 7'(7'({2'b00, fetch_x[4:0]}) - 7'({2'b00, fetch_y[4:0]}) + 7'd32);

  always_ff @(posedge clk) begin
    if (state == IDLE && fetch_valid) begin
      if (fetch_ctu_start && corner_read_index == 7'd32) begin
        corner_value <= corner_store[64];
      end else begin
        corner_value <= corner_store[corner_read_index];
      end
    end
  end

  assign lazy_above_unit  = 6'({1'b0, request_x[4:0]} + {above_chunk_index[2:0], 2'b00});
  assign lazy_left_unit   = 6'({1'b0, request_y} + {left_chunk_index[2:0], 2'b00});
  assign lazy_above_valid = above_chunk_valid && request_y == 5'd0;
  assign lazy_above_hit   = 36'hF << lazy_above_unit;
  assign lazy_left_hit    = 36'hF << lazy_left_unit;
  assign lazy_left_valid  = left_chunk_valid && request_x[4:0] == 5'd0;

  // Each entry is assigned once by a fixed index, so that no reader of the
  // RTL takes the rotation for a latch.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lazy_above[i] = above_chunk[{2'(2'(i) - lazy_above_unit[1:0]), 2'b11}];
      lazy_left[i]  = left_chunk[{2'(2'(i) - lazy_left_unit[1:0]), 2'b11}];
    end
  end

  always_comb begin
    for (int entry = 0; entry < 65; entry++) begin
      corner_enable[entry] = 1'b1;
      if (corner_valid[0] && corner_index[0] == 7'(entry)) begin
        corner_next[entry] = corner_data[0];
      end else if (QUADS == 2 && corner_valid[1] && corner_index[1] == 7'(entry)) begin
        corner_next[entry] = corner_data[1];
      end else if (entry == 32) begin
        corner_next[entry]   = corner_store[64];
        corner_enable[entry] = state == IDLE && fetch_valid && fetch_ctu_start;
      end else if (entry >= 33) begin
        corner_next[entry]   = lazy_above[(entry - 33) % 4];
        corner_enable[entry] = lazy_above_valid && lazy_above_hit[entry - 33];
      end else begin
        corner_next[entry]   = lazy_left[(31 - entry) % 4];
        corner_enable[entry] = lazy_left_valid && lazy_left_hit[31 - entry];
      end
    end
  end

  for (genvar entry = 0; entry < 65; entry++) begin : g_corner
    logic    entry_clk;
    sample_t stored;

    irec_clock_gate u_gate (
      .clk         (clk),
      .enable      (corner_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= corner_next[entry];
    end

    assign corner_store[entry] = stored;
  end

endmodule
