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
  // One region of 136 entries, based at one of these two starts, holds them.
  localparam int REGION_SIZE     = 136;
  localparam int LANE_BITS       = $clog2(LANES);
  localparam int ONE_SIDE_BASE   = REF_CORNER - 1;
  localparam int BOTH_SIDES_BASE = REF_CORNER - REF_LOWER;
  localparam int SHIFT_BITS      = 8;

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
  logic [14:0] main_second;
  logic [14:0] cross_first;

  assign main_first  = displacement(7'(issue_segment.line) + 7'd1, issue_main_rate);
  assign main_second = displacement(7'(issue_segment.line) + 7'd2, issue_main_rate);
  assign cross_first = displacement(7'(issue_first) + 7'd1, issue_cross_rate);

  // Span start, relative to the region base
  // The span starts one entry below the lowest tap of lane 0. Every tap of the
  // segment then lies at an offset of 0 to 11 with 8 lanes, or 1 to 7 with 4.
  logic signed [11:0] start_one_side;
  logic signed [11:0] start_upper;
  logic signed [11:0] start_lower;
  logic               lane0_upper;
  logic signed [11:0] start_relative;

  assign start_one_side = 12'(issue_first) + 12'(main_first[14:5]);
  assign start_upper    = 12'sd64 + 12'(issue_first) - 12'(main_first[14:5]);
  assign start_lower    = 12'sd63 - 12'(issue_segment.line) + 12'(cross_first[14:5]);
  assign lane0_upper    = issue_columns ? (10'(issue_first) >= main_first[14:5])
                                        : (10'(issue_segment.line) < cross_first[14:5]);

  always_comb begin
    if (is_both_sides(issue_job.mode)) begin
      start_relative = lane0_upper ? start_upper : start_lower;
    end else begin
      start_relative = start_one_side;
    end
  end

  // Region of the file that holds the segment's taps
  // The file may change as soon as the job's last segment leaves the issue
  // register, so P1 captures every entry that P2 can select.
  sample_t [REGION_SIZE-1:0] region_next;
  logic                      region_load;

  // The one-side region runs 6 entries past the end of the file. They take
  // the last sample, which P2 puts in their place in every case.
  always_comb begin
    for (int entry = 0; entry < REGION_SIZE; entry++) begin
      if (is_both_sides(issue_job.mode)) begin
        region_next[entry] = reference_file[BOTH_SIDES_BASE + entry];
      end else if (ONE_SIDE_BASE + entry < REF_SIZE) begin
        region_next[entry] = reference_file[ONE_SIDE_BASE + entry];
      end else begin
        region_next[entry] = reference_file[REF_SIZE - 1];
      end
    end
  end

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
  // the segment's one or two lines
  sample_t [LANES-1:0] upper_next;
  sample_t [1:0]       lower_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_paired) begin
        upper_next[lane] = reference_file[REF_CORNER + 1 + (lane % 4)];
      end else begin
        upper_next[lane] = reference_file[REF_CORNER + 1 + LANES * int'(issue_segment.segment) + lane];
      end
    end
    lower_next[0] = reference_file[REF_CORNER - 1 - int'(issue_segment.line)];
    lower_next[1] = reference_file[REF_CORNER - 2 - int'(issue_segment.line)];
  end

  // P1 registers
  logic                      p1_valid;
  segment_t                  p1_segment;
  logic signed [11:0]        p1_start;
  logic [14:0]               p1_main_first;
  logic [14:0]               p1_main_second;
  logic [3:0]                p1_cross_rate;
  sample_t                   p1_clamp;
  sample_t [LANES-1:0]       p1_upper;
  sample_t [1:0]             p1_lower;
  sample_t [REGION_SIZE-1:0] p1_region;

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
    p1_start       <= start_relative;
    p1_main_first  <= main_first;
    p1_main_second <= main_second;
    p1_cross_rate  <= issue_cross_rate;
    p1_clamp       <= clamp_next;
    p1_upper       <= upper_next;
    p1_lower       <= lower_next;
  end

  always_ff @(posedge region_clk) begin
    p1_region <= region_next;
  end

  assign line_left = p1_lower;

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
    shifted[SHIFT_BITS] = p1_region;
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

  assign clamp_limit = 12'sd1 + (12'sd2 <<< p1_log2_length);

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
  logic [LANES-1:0][5:0] p1_line;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (p1_paired) begin
        p1_position[lane] = 6'(lane % 4);
        p1_line[lane]     = p1_segment.line + 6'(lane / 4);
      end else begin
        p1_position[lane] = p1_first + 6'(lane);
        p1_line[lane]     = p1_segment.line;
      end
    end
  end

  // Cross displacement of every lane, and the lane's job coordinates
  logic [LANES-1:0][14:0] cross_next;
  logic [LANES-1:0][5:0]  x_next;
  logic [LANES-1:0][5:0]  y_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cross_next[lane] = displacement(7'(p1_position[lane]) + 7'd1, p1_cross_rate);
      x_next[lane]     = p1_columns ? p1_line[lane] : p1_position[lane];
      y_next[lane]     = p1_columns ? p1_position[lane] : p1_line[lane];
    end
  end

  // P2 registers
  logic                    p2_valid;
  segment_t                p2_segment;
  logic signed [11:0]      p2_start;
  logic [14:0]             p2_main_first;
  logic [14:0]             p2_main_second;
  sample_t [SPAN_SIZE-1:0] p2_span;
  logic [LANES-1:0][14:0]  p2_cross;
  logic [LANES-1:0][5:0]   p2_position;
  logic [LANES-1:0][5:0]   p2_line;
  logic [LANES-1:0][5:0]   p2_x;
  logic [LANES-1:0][5:0]   p2_y;
  sample_t [LANES-1:0]     p2_upper;
  sample_t [1:0]           p2_lower;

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
    p2_main_second <= p1_main_second;
    p2_span        <= span_next;
    p2_cross       <= cross_next;
    p2_position    <= p1_position;
    p2_line        <= p1_line;
    p2_x           <= x_next;
    p2_y           <= y_next;
    p2_upper       <= p1_upper;
    p2_lower       <= p1_lower;
  end

  // =============================================================================
  // P3: every lane's taps, phase and edge samples
  // =============================================================================

  job_t p2_job;
  logic p2_columns;
  logic p2_paired;

  assign p2_job     = p2_segment.job;
  assign p2_columns = p2_job.by_columns;
  assign p2_paired  = LANES == 8 && (p2_columns ? p2_job.log2_height : p2_job.log2_width) == 3'd2;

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
      lower = (p2_paired && lane >= 4) ? p2_lower[1] : p2_lower[0];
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
    lane_x         <= p2_x;
    lane_y         <= p2_y;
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
