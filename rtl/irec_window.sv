// =============================================================================
// irec_window.sv      Reference span and edge samples per segment
// =============================================================================

module irec_window
  import irec_pkg::*;
#(
  parameter int SPAN_SIZE = LANES + 4
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // Issue register
  input  logic                           issue_valid,
  input  segment_t                       issue_segment,

  // Reference file, read only while the segment is in the issue register
  input  sample_t  [REF_SIZE-1:0]        reference_file,

  // To the lanes, end of P3
  output logic                           window_valid,
  output segment_t                       window_segment,
  output sample_t  [SPAN_SIZE-1:0]       span,
  output logic     [LANES-1:0][4:0]      tap_offset,
  output logic     [LANES-1:0][4:0]      tap_phase,
  output logic     [LANES-1:0]           tap_reverse,
  output logic     [LANES-1:0][1:0]      tap_filter,
  output logic     [LANES-1:0][5:0]      lane_x,
  output logic     [LANES-1:0][5:0]      lane_y,
  output sample_t  [LANES-1:0]           edge_above,
  output sample_t  [LANES-1:0]           edge_left,

  // Left samples of the segment's lines for the edge statistics, end of P1
  output sample_t  [1:0]                 line_left,

  // Segment parameters beside the lane outputs, end of P6
  output logic                           prediction_valid,
  output segment_t                       prediction_segment
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // Spans of modes that read one side start at CORNER - 1 or above, and those
  // of modes 13 to 23 at CORNER - 66, the first entry of the file, or above.
  // The region is the whole file, so its capture needs no multiplexer.
  localparam int REGION_SIZE   = REF_SIZE;
  localparam int LANE_BITS     = $clog2(LANES);
  localparam int ONE_SIDE_BASE = REF_CORNER - 1;
  localparam int SHIFT_BITS    = 8;

  // ---------------------------------------------------------------------------
  // Mode tables
  // ---------------------------------------------------------------------------

  // Displacement rates in thirty-seconds of a sample per unit distance. Codes
  // 3 and 5 are the fractional rates 93/8 and 93/4.
  function automatic logic [3:0] row_rate(input logic [6:0] mode);
    if (mode >= 7'd3 && mode <= 7'd11) begin
      return 4'(12 - 32'(mode));
    end else if (mode >= 7'd13 && mode <= 7'd23) begin
      return 4'(32'(mode) - 12);
    end else if (mode >= 7'd25 && mode <= 7'd32) begin
      return 4'(36 - 32'(mode));
    end
    return 4'd0;
  endfunction

  function automatic logic [3:0] column_rate(input logic [6:0] mode);
    if (mode >= 7'd3 && mode <= 7'd11) begin
      return 4'(mode);
    end else if (mode >= 7'd13 && mode <= 7'd23) begin
      return 4'(24 - 32'(mode));
    end else if (mode >= 7'd25 && mode <= 7'd32) begin
      return 4'(32'(mode) - 24);
    end
    return 4'd0;
  endfunction

  // Displacement of a distance of 1 to 65, in thirty-seconds
  function automatic logic [14:0] displacement(input logic [6:0] distance, input logic [3:0] rate);
    logic [13:0] times_93;
    times_93 = 14'(distance) * 14'd93;
    case (rate)
      4'd1:    return 15'(distance) << 2;
      4'd2:    return 15'(distance) << 3;
      4'd3:    return 15'(times_93 >> 3);
      4'd4:    return 15'(distance) << 4;
      4'd5:    return 15'(times_93 >> 2);
      4'd6:    return 15'(distance) << 5;
      4'd7:    return 15'(distance) * 15'd44;
      4'd8:    return 15'(distance) << 6;
      4'd9:    return 15'(distance) * 15'd88;
      4'd10:   return 15'(distance) << 7;
      4'd11:   return 15'(distance) << 8;
      default: return 15'd0;
    endcase
  endfunction

  function automatic logic is_one_side(input logic [6:0] mode);
    return (mode >= 7'd3 && mode <= 7'd11) || (mode >= 7'd25 && mode <= 7'd32);
  endfunction

  function automatic logic is_both_sides(input logic [6:0] mode);
    return mode >= 7'd13 && mode <= 7'd23;
  endfunction

  // =============================================================================
  // P1: displacements, span start, region and edge capture
  // =============================================================================

  job_t        issue_job;
  logic        issue_columns;
  logic [2:0]  issue_log2_length;
  logic        issue_paired;
  logic [5:0]  issue_first;
  logic [3:0]  issue_main_rate;
  logic [3:0]  issue_cross_rate;

  assign issue_job         = issue_segment.job;
  assign issue_columns     = issue_job.by_columns;
  assign issue_log2_length = issue_columns ? issue_job.log2_height : issue_job.log2_width;
  assign issue_paired      = LANES == 8 && issue_log2_length == 3'd2;
  assign issue_first       = issue_paired ? 6'd0 : 6'(issue_segment.segment) << LANE_BITS;
  assign issue_main_rate   = issue_columns ? column_rate(issue_job.mode) : row_rate(issue_job.mode);
  assign issue_cross_rate  = issue_columns ? row_rate(issue_job.mode) : column_rate(issue_job.mode);

  // Displacements of the segment's lines and of its first position
  logic [14:0] main_first;
  logic [14:0] cross_first;

  assign main_first  = displacement(7'(issue_segment.line) + 7'd1, issue_main_rate);
  assign cross_first = displacement(7'(issue_first) + 7'd1, issue_cross_rate);

  // Span start in the file
  // The span starts one entry below the lowest tap of lane 0. Every tap of the
  // segment then lies at an offset of 0 to 11 with 8 lanes, or 1 to 7 with 4.
  logic signed [11:0] start_one_side;
  logic signed [11:0] start_upper;
  logic signed [11:0] start_lower;
  logic               lane0_upper;
  logic signed [11:0] start_next;

  assign start_one_side = 12'(ONE_SIDE_BASE) + 12'(issue_first) + 12'(main_first[14:5]);
  assign start_upper    = 12'sd64 + 12'(issue_first) - 12'(main_first[14:5]);
  assign start_lower    = 12'sd63 - 12'(issue_segment.line) + 12'(cross_first[14:5]);
  assign lane0_upper    = issue_columns ? (10'(issue_first) >= main_first[14:5])
                                        : (10'(issue_segment.line) < cross_first[14:5]);

  always_comb begin
    if (is_both_sides(issue_job.mode)) begin
      start_next = lane0_upper ? start_upper : start_lower;
    end else begin
      start_next = start_one_side;
    end
  end

  // Region of the file that holds the segment's taps
  // The file may change as soon as the job's last segment leaves the issue
  // register, so P1 captures every entry that P2 can select.
  logic region_load;

  assign region_load = issue_valid && (is_one_side(issue_job.mode) || is_both_sides(issue_job.mode));

  // Last sample of the upper side, which every later entry repeats
  sample_t clamp_next;

  always_comb begin
    case (issue_log2_length)
      3'd2:    clamp_next = reference_file[REF_CORNER + 8];
      3'd3:    clamp_next = reference_file[REF_CORNER + 16];
      3'd4:    clamp_next = reference_file[REF_CORNER + 32];
      3'd5:    clamp_next = reference_file[REF_CORNER + 64];
      default: clamp_next = reference_file[REF_CORNER + 128];
    endcase
  end

  // Edge samples: the upper side at every lane position, the lower side at
  // the segment's first line
  sample_t [LANES-1:0] upper_next;
  sample_t             lower_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_paired) begin
        upper_next[lane] = reference_file[REF_CORNER + 1 + (lane % 4)];
      end else begin
        upper_next[lane] = reference_file[REF_CORNER + 1 + LANES * int'(issue_segment.segment) + lane];
      end
    end
    lower_next = reference_file[REF_CORNER - 1 - int'(issue_segment.line)];
  end

  // P1 registers
  logic                      p1_valid;
  segment_t                  p1_segment;
  logic signed [11:0]        p1_start;
  logic [14:0]               p1_main_first;
  logic [3:0]                p1_cross_rate;
  sample_t                   p1_clamp;
  sample_t [LANES-1:0]       p1_upper;
  sample_t                   p1_lower;
  sample_t [REGION_SIZE-1:0] p1_region_inverted;

  logic p1_clk;
  logic region_clk;

  irec_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  irec_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (region_load),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue_valid;
    end
  end

  always_ff @(posedge p1_clk) begin
    p1_segment     <= issue_segment;
    p1_start       <= start_next;
    p1_main_first  <= main_first;
    p1_cross_rate  <= issue_cross_rate;
    p1_clamp       <= clamp_next;
    p1_upper       <= upper_next;
    p1_lower       <= lower_next;
  end

  // The region is stored inverted. The file's flip-flops have only an
  // inverted output, which then feeds the region without an inverter.
  always_ff @(posedge region_clk) begin
    p1_region_inverted <= ~reference_file;
  end

  // ---------------------------------------------------------------------------
  // Second line of a paired segment, 8 lanes only
  // ---------------------------------------------------------------------------

  logic [14:0] p1_main_second;
  sample_t     p1_lower_second;

  if (SEGMENT_LINES == 2) begin : g_p1_second
    logic [14:0] main_second;
    sample_t     lower_second;

    assign main_second  = displacement(7'(issue_segment.line) + 7'd2, issue_main_rate);
    assign lower_second = reference_file[REF_CORNER - 2 - int'(issue_segment.line)];

    always_ff @(posedge p1_clk) begin
      p1_main_second  <= main_second;
      p1_lower_second <= lower_second;
    end
  end else begin : g_p1_single
    assign p1_main_second  = '0;
    assign p1_lower_second = '0;
  end

  assign line_left[0] = p1_lower;
  assign line_left[1] = p1_lower_second;

  // =============================================================================
  // P2: span selection, lane displacements across the line
  // =============================================================================

  job_t       p1_job;
  logic       p1_columns;
  logic [2:0] p1_log2_length;
  logic       p1_paired;
  logic [5:0] p1_first;

  assign p1_job         = p1_segment.job;
  assign p1_columns     = p1_job.by_columns;
  assign p1_log2_length = p1_columns ? p1_job.log2_height : p1_job.log2_width;
  assign p1_paired      = LANES == 8 && p1_log2_length == 3'd2;
  assign p1_first       = p1_paired ? 6'd0 : 6'(p1_segment.segment) << LANE_BITS;

  // Region shifted down by the start, most significant step first
  sample_t [SHIFT_BITS:0][REGION_SIZE-1:0] shifted;

  always_comb begin
    shifted[SHIFT_BITS] = ~p1_region_inverted;
    for (int step = SHIFT_BITS - 1; step >= 0; step--) begin
      for (int entry = 0; entry < REGION_SIZE; entry++) begin
        if (p1_start[step] && entry + (1 << step) < REGION_SIZE) begin
          shifted[step][entry] = shifted[step + 1][entry + (1 << step)];
        end else if (p1_start[step]) begin
          shifted[step][entry] = p1_clamp;
        end else begin
          shifted[step][entry] = shifted[step + 1][entry];
        end
      end
    end
  end

  // Entries past the last upper sample read that sample. Only modes that
  // read one side reach it.
  sample_t [SPAN_SIZE-1:0] span_next;
  logic signed [11:0]      clamp_limit;

  assign clamp_limit = 12'(REF_CORNER) + (12'sd2 <<< p1_log2_length);

  always_comb begin
    for (int entry = 0; entry < SPAN_SIZE; entry++) begin
      if (is_one_side(p1_job.mode) && p1_start > clamp_limit - 12'(entry)) begin
        span_next[entry] = p1_clamp;
      end else begin
        span_next[entry] = shifted[0][entry];
      end
    end
  end

  // Lane positions in the line frame
  logic [LANES-1:0][5:0] p1_position;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      p1_position[lane] = p1_paired ? 6'(lane % 4) : p1_first + 6'(lane);
    end
  end

  // Cross displacement of every lane
  logic [LANES-1:0][14:0] cross_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cross_next[lane] = displacement(7'(p1_position[lane]) + 7'd1, p1_cross_rate);
    end
  end

  // P2 registers
  logic                    p2_valid;
  segment_t                p2_segment;
  logic signed [11:0]      p2_start;
  logic [14:0]             p2_main_first;
  sample_t [SPAN_SIZE-1:0] p2_span;
  logic [LANES-1:0][14:0]  p2_cross;
  sample_t [LANES-1:0]     p2_upper;
  sample_t                 p2_lower;

  logic p2_clk;

  irec_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge p2_clk) begin
    p2_segment     <= p1_segment;
    p2_start       <= p1_start;
    p2_main_first  <= p1_main_first;
    p2_span        <= span_next;
    p2_cross       <= cross_next;
    p2_upper       <= p1_upper;
    p2_lower       <= p1_lower;
  end

  logic [14:0] p2_main_second;
  logic [5:0]  p2_line_second;
  sample_t     p2_lower_second;

  if (SEGMENT_LINES == 2) begin : g_p2_second
    always_ff @(posedge p2_clk) begin
      p2_main_second  <= p1_main_second;
      p2_line_second  <= p1_segment.line + 6'd1;
      p2_lower_second <= p1_lower_second;
    end
  end else begin : g_p2_single
    assign p2_main_second  = '0;
    assign p2_line_second  = '0;
    assign p2_lower_second = '0;
  end

  // =============================================================================
  // P3: every lane's taps, phase and edge samples
  // =============================================================================

  job_t       p2_job;
  logic       p2_columns;
  logic       p2_paired;
  logic [5:0] p2_first;

  assign p2_job     = p2_segment.job;
  assign p2_columns = p2_job.by_columns;
  assign p2_paired  = LANES == 8 && (p2_columns ? p2_job.log2_height : p2_job.log2_width) == 3'd2;
  assign p2_first   = p2_paired ? 6'd0 : 6'(p2_segment.segment) << LANE_BITS;

  // Lane positions in the line frame, and the lane's job coordinates
  logic [LANES-1:0][5:0] p2_position;
  logic [LANES-1:0][5:0] p2_line;
  logic [LANES-1:0][5:0] x_next;
  logic [LANES-1:0][5:0] y_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (p2_paired) begin
        p2_position[lane] = 6'(lane % 4);
        p2_line[lane]     = (lane >= 4) ? p2_line_second : p2_segment.line;
      end else begin
        p2_position[lane] = p2_first + 6'(lane);
        p2_line[lane]     = p2_segment.line;
      end
      x_next[lane] = p2_columns ? p2_line[lane] : p2_position[lane];
      y_next[lane] = p2_columns ? p2_position[lane] : p2_line[lane];
    end
  end

  logic [LANES-1:0][4:0] offset_next;
  logic [LANES-1:0][4:0] phase_next;
  logic [LANES-1:0]      reverse_next;
  sample_t [LANES-1:0]   above_next;
  sample_t [LANES-1:0]   left_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [14:0]        main;
      logic [9:0]         main_whole;
      logic [9:0]         cross_whole;
      logic               upper;
      logic signed [11:0] offset_upper;
      logic signed [11:0] offset_lower;
      logic [3:0]         offset_one_side;
      sample_t            lower;

      main        = (p2_paired && lane >= 4) ? p2_main_second : p2_main_first;
      main_whole  = main[14:5];
      cross_whole = p2_cross[lane][14:5];

      // Modes 13 to 23: the side a lane projects onto
      // By rows a lane reads the upper side while its line lies above its
      // column step, by columns once its position reaches the line's step.
      if (p2_columns) begin
        upper = 10'(p2_position[lane]) >= main_whole;
      end else begin
        upper = 10'(p2_line[lane]) < cross_whole;
      end

      offset_upper = 12'sd65 + 12'(p2_position[lane]) - 12'(main_whole) - p2_start;
      offset_lower = 12'sd64 - 12'(p2_line[lane]) + 12'(cross_whole) - p2_start;

      // One-side modes: one entry above the start, plus the second line's
      // extra displacement in a paired segment
      if (!p2_paired) begin
        offset_one_side = 4'd1 + 4'(lane);
      end else if (lane < 4) begin
        offset_one_side = 4'd1 + 4'(lane);
      end else begin
        offset_one_side = 4'd1 + 4'(lane - 4) + 4'(p2_main_second[14:5] - p2_main_first[14:5]);
      end

      if (is_both_sides(p2_job.mode)) begin
        offset_next[lane]  = upper ? offset_upper[4:0] : offset_lower[4:0];
        phase_next[lane]   = upper ? main[4:0] : p2_cross[lane][4:0];
        reverse_next[lane] = upper;
      end else begin
        offset_next[lane]  = 5'(offset_one_side);
        phase_next[lane]   = main[4:0];
        reverse_next[lane] = 1'b0;
      end

      // Edge samples in picture orientation
      lower = (p2_paired && lane >= 4) ? p2_lower_second : p2_lower;
      above_next[lane] = p2_columns ? lower : p2_upper[lane];
      left_next[lane]  = p2_columns ? p2_upper[lane] : lower;
    end
  end

  // P3 registers, the outputs to the lanes
  logic p3_clk;

  irec_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= p2_valid;
    end
  end

  always_ff @(posedge p3_clk) begin
    window_segment <= p2_segment;
    span           <= p2_span;
    tap_offset     <= offset_next;
    tap_phase      <= phase_next;
    tap_reverse    <= reverse_next;
    lane_x         <= x_next;
    lane_y         <= y_next;
    edge_above     <= above_next;
    edge_left      <= left_next;
  end

  // The legal modes use one filter
  assign tap_filter = '0;

  // =============================================================================
  // P4 to P6: segment parameters beside the lanes
  // =============================================================================

  logic     [2:0] tail_valid;
  segment_t [2:0] tail_segment;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= {tail_valid[1:0], window_valid};
    end
  end

  always_ff @(posedge clk) begin
    tail_segment <= {tail_segment[1:0], window_segment};
  end

  assign prediction_valid   = tail_valid[2];
  assign prediction_segment = tail_segment[2];

endmodule
