// =============================================================================
// irec_edge_stats.sv  DC, plane and bilinear parameters
// =============================================================================

module irec_edge_stats
  import irec_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // Issue register
  input  logic                           issue_valid,
  input  segment_t                       issue_segment,

  // Reference file, read only while the segment is in the issue register
  input  sample_t  [REF_SIZE-1:0]        reference_file,

  // Side sums and first moments of the job, read in P2
  input  logic     [15:0]                above_sum,
  input  logic     [21:0]                above_moment,
  input  logic     [15:0]                left_sum,
  input  logic     [21:0]                left_moment,

  // Left samples of the segment's lines from the window, end of P1
  input  sample_t  [1:0]                 line_left,

  // Job parameters, end of P3
  output sample_t                        dc_value,
  output sample_t                        far_above,
  output sample_t                        far_left,
  output logic signed [15:0]             plane_slope_x,
  output logic signed [15:0]             plane_slope_y,
  output logic signed [12:0]             bilinear_weight,

  // Surface of each of the segment's lines, end of P4
  output logic signed [1:0][27:0]        row_base,
  output logic signed [1:0][19:0]        row_step
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int LINES     = SEGMENT_LINES;

  // DC, plane and bilinear jobs are computed by rows, so edge position j of
  // the above row is ref[CORNER + j] and of the left column ref[CORNER - j].
  function automatic sample_t above_edge(input sample_t [REF_SIZE-1:0] file, input int position);
    return file[REF_CORNER + position];
  endfunction

  function automatic sample_t left_edge(input sample_t [REF_SIZE-1:0] file, input int position);
    return file[REF_CORNER - position];
  endfunction

  // =============================================================================
  // P1: corner and far samples
  // =============================================================================

  job_t       issue_job;
  logic       stats_load;

  assign issue_job  = issue_segment.job;
  assign stats_load = issue_valid && issue_job.mode <= 7'd2;

  // Far samples: A = above[W-1] = e(W) and B = left[H-1] = e(-H)
  sample_t far_above_next;
  sample_t far_left_next;

  always_comb begin
    far_above_next = above_edge(reference_file, 64);
    far_left_next  = left_edge(reference_file, 64);
    for (int size = 2; size <= 5; size++) begin
      if (issue_job.log2_width == 3'(size)) begin
        far_above_next = above_edge(reference_file, 1 << size);
      end
      if (issue_job.log2_height == 3'(size)) begin
        far_left_next = left_edge(reference_file, 1 << size);
      end
    end
  end

  // P1 registers
  logic                    p1_load;
  segment_t                p1_segment;
  sample_t                 p1_corner;
  sample_t                 p1_far_above;
  sample_t                 p1_far_left;

  logic p1_clk;

  irec_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (stats_load),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p1_load <= 1'b0;
    end else begin
      p1_load <= stats_load;
    end
  end

  always_ff @(posedge p1_clk) begin
    p1_segment   <= issue_segment;
    p1_corner    <= reference_file[REF_CORNER];
    p1_far_above <= far_above_next;
    p1_far_left  <= far_left_next;
  end

  // =============================================================================
  // P2: side sums and first moments, DC sum, bilinear corner weight
  // =============================================================================

  job_t       p1_job;
  logic [2:0] p1_log2_width;
  logic [2:0] p1_log2_height;

  assign p1_job         = p1_segment.job;
  assign p1_log2_width  = p1_job.log2_width;
  assign p1_log2_height = p1_job.log2_height;

  // Plane moment about the side's center, M1 - (size/2) M0, where M0 is the
  // sum of e(0..size) with the corner
  logic signed [23:0] above_center_moment;
  logic signed [23:0] left_center_moment;

  assign above_center_moment = 24'(above_moment) - (24'(above_sum) << (p1_log2_width - 3'd1))
                             - (24'(p1_corner) << (p1_log2_width - 3'd1));
  assign left_center_moment  = 24'(left_moment) - (24'(left_sum) << (p1_log2_height - 3'd1))
                             - (24'(p1_corner) << (p1_log2_height - 3'd1));

  // DC sum of the available sides with its rounding term
  logic [17:0] dc_sum;

  always_comb begin
    dc_sum = '0;
    if (p1_job.above_available) begin
      dc_sum = dc_sum + 18'(above_sum) + (18'd1 << (p1_log2_width - 3'd1));
    end
    if (p1_job.left_available) begin
      dc_sum = dc_sum + 18'(left_sum) + (18'd1 << (p1_log2_height - 3'd1));
    end
  end

  // 4096 / (W + H) for every size pair
  logic [7:0] perimeter;
  logic [9:0] reciprocal;

  assign perimeter = (8'd1 << p1_log2_width) + (8'd1 << p1_log2_height);

  always_comb begin
    case (perimeter)
      8'd8:    reciprocal = 10'd512;
      8'd12:   reciprocal = 10'd341;
      8'd16:   reciprocal = 10'd256;
      8'd20:   reciprocal = 10'd204;
      8'd24:   reciprocal = 10'd170;
      8'd32:   reciprocal = 10'd128;
      8'd36:   reciprocal = 10'd113;
      8'd40:   reciprocal = 10'd102;
      8'd48:   reciprocal = 10'd85;
      8'd64:   reciprocal = 10'd64;
      8'd68:   reciprocal = 10'd60;
      8'd72:   reciprocal = 10'd56;
      8'd80:   reciprocal = 10'd51;
      8'd96:   reciprocal = 10'd42;
      default: reciprocal = 10'd32;
    endcase
  end

  // Bilinear corner weight C
  // C exceeds 1023 for long, thin jobs (1039 at 16x4 with both far samples
  // at 1023), so it keeps 11 bits.
  logic [2:0]  smaller;
  logic [2:0]  ratio;
  logic [4:0]  ratio_weight;
  logic [16:0] weighted_corners;
  logic [22:0] corner_product;
  logic [10:0] corner_next;

  assign smaller          = p1_log2_width < p1_log2_height ? p1_log2_width : p1_log2_height;
  assign ratio            = p1_log2_width < p1_log2_height ? p1_log2_height - p1_log2_width
                                                           : p1_log2_width - p1_log2_height;
  assign weighted_corners = (17'(p1_far_above) << p1_log2_width) + (17'(p1_far_left) << p1_log2_height);
  assign corner_product   = 23'(weighted_corners) * 23'(ratio_weight) + (23'd1 << (5'(smaller) + 5'd5));

  always_comb begin
    case (ratio)
      3'd1:    ratio_weight = 5'd21;
      3'd2:    ratio_weight = 5'd13;
      3'd3:    ratio_weight = 5'd7;
      default: ratio_weight = 5'd4;
    endcase
    if (ratio == 3'd0) begin
      corner_next = (11'(p1_far_above) + 11'(p1_far_left) + 11'd1) >> 1;
    end else begin
      corner_next = 11'(corner_product >> (5'(smaller) + 5'd6));
    end
  end

  // Bilinear line terms: A - left[y] and (y + 1) B
  logic signed [LINES-1:0][10:0] gap_next;
  logic [LINES-1:0][16:0]        far_left_rows_next;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      gap_next[line]           = 11'(p1_far_above) - 11'(line_left[line]);
      far_left_rows_next[line] = (17'(p1_segment.line) + 17'(line) + 17'd1) * 17'(p1_far_left);
    end
  end

  // P2 registers
  segment_t                      p2_segment;
  logic signed [23:0]            p2_above_moment;
  logic signed [23:0]            p2_left_moment;
  logic [17:0]                   p2_dc_sum;
  logic [9:0]                    p2_reciprocal;
  sample_t                       p2_far_above;
  sample_t                       p2_far_left;
  logic [10:0]                   p2_bilinear_corner;
  sample_t     [LINES-1:0]       p2_line_left;
  logic signed [LINES-1:0][10:0] p2_gap;
  logic [LINES-1:0][16:0]        p2_far_left_rows;
  logic                          p2_load;

  logic p2_clk;

  irec_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_load),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p2_load <= 1'b0;
    end else begin
      p2_load <= p1_load;
    end
  end

  always_ff @(posedge p2_clk) begin
    p2_segment            <= p1_segment;
    p2_above_moment       <= above_center_moment;
    p2_left_moment        <= left_center_moment;
    p2_dc_sum             <= dc_sum;
    p2_reciprocal         <= reciprocal;
    p2_far_above          <= p1_far_above;
    p2_far_left           <= p1_far_left;
    p2_bilinear_corner    <= corner_next;
    p2_line_left          <= line_left[LINES-1:0];
    p2_gap                <= gap_next;
    p2_far_left_rows      <= far_left_rows_next;
  end

  // =============================================================================
  // P3: DC value, plane slopes, bilinear twist and line terms
  // =============================================================================

  job_t       p2_job;
  logic [2:0] p2_log2_width;
  logic [2:0] p2_log2_height;

  assign p2_job         = p2_segment.job;
  assign p2_log2_width  = p2_job.log2_width;
  assign p2_log2_height = p2_job.log2_height;

  // DC: the two-sided sum is divided by W + H through 4096 / (W + H)
  logic [27:0] dc_product;
  sample_t     dc_next;

  assign dc_product = 28'(p2_dc_sum) * 28'(p2_reciprocal);

  always_comb begin
    if (p2_job.left_available && p2_job.above_available) begin
      dc_next = 10'(dc_product >> 12);
    end else if (p2_job.left_available) begin
      dc_next = 10'(p2_dc_sum >> p2_log2_height);
    end else if (p2_job.above_available) begin
      dc_next = 10'(p2_dc_sum >> p2_log2_width);
    end else begin
      dc_next = 10'd512;
    end
  end

  // Plane: slope = (mult (M1 - (size/2) M0) + 2^(shift-6)) >> (shift - 5),
  // with the multiplier 13, 17, 5, 11 or 23 and the shift 2, 5, 6, 10 or 14
  // for sizes 4 to 64
  function automatic logic signed [15:0] plane_slope(input logic signed [23:0] moment,
                                                     input logic [2:0] log2_size);
    logic signed [28:0] centered;
    centered = 29'(moment);
    case (log2_size)
      3'd2:    return 16'((centered * 29'sd13 + 29'sd2)    >>> 2);
      3'd3:    return 16'((centered * 29'sd17 + 29'sd16)   >>> 5);
      3'd4:    return 16'((centered * 29'sd5  + 29'sd32)   >>> 6);
      3'd5:    return 16'((centered * 29'sd11 + 29'sd512)  >>> 10);
      default: return 16'((centered * 29'sd23 + 29'sd8192) >>> 14);
    endcase
  endfunction

  logic signed [15:0] slope_x_next;
  logic signed [15:0] slope_y_next;
  logic signed [12:0] twist_next;

  assign slope_x_next = plane_slope(p2_above_moment, p2_log2_width);
  assign slope_y_next = plane_slope(p2_left_moment, p2_log2_height);
  assign twist_next   = 13'((14'(p2_bilinear_corner) << 1) - 14'(p2_far_above) - 14'(p2_far_left));

  // Bilinear terms of each line y that need no twist:
  // (A - left[y]) << lh and the constant part left[y] << (lw + lh)
  // + (A - left[y]) << lh + (y + 1) B << lw + 2^(lw + lh)
  logic signed [LINES-1:0][17:0] shifted_gap_next;
  logic signed [LINES-1:0][27:0] constant_next;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      shifted_gap_next[line] = 18'(signed'(p2_gap[line])) <<< p2_log2_height;
      constant_next[line]    = (28'(p2_line_left[line]) << (4'(p2_log2_width) + 4'(p2_log2_height)))
                             + 28'(signed'(shifted_gap_next[line]))
                             + (28'(p2_far_left_rows[line]) << p2_log2_width)
                             + (28'd1 << (4'(p2_log2_width) + 4'(p2_log2_height)));
    end
  end

  // Segment index, whose first column x0 is index times LANES, times each
  // line's row, for the x0 terms, and the plane's distances from the job's
  // center
  logic [SEGMENT_BITS-1:0]            first_block_next;
  logic [LINES-1:0][SEGMENT_BITS+5:0] block_row_next;
  logic signed [6:0]                  first_column_next;
  logic signed [LINES-1:0][6:0]       centered_row_next;

  assign first_block_next  = p2_log2_width == 3'd2 ? '0 : p2_segment.segment;
  assign first_column_next = (7'(first_block_next) << LANE_BITS) - 7'((7'd1 << (p2_log2_width - 3'd1)) - 7'd1);

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      block_row_next[line]    = (SEGMENT_BITS + 6)'(first_block_next) * (SEGMENT_BITS + 6)'(p2_segment.line + 6'(line));
      centered_row_next[line] = 7'(p2_segment.line + 6'(line)) - 7'((7'd1 << (p2_log2_height - 3'd1)) - 7'd1);
    end
  end

  // Plane origin a + 16
  logic signed [16:0] plane_origin_next;

  assign plane_origin_next = 17'((18'(p2_far_above) + 18'(p2_far_left)) << 4) + 17'sd16;

  // P3 registers
  segment_t                           p3_segment;
  logic signed [LINES-1:0][17:0]      p3_gap;
  logic signed [LINES-1:0][27:0]      p3_constant;
  logic signed [16:0]                 p3_plane_origin;
  logic [SEGMENT_BITS-1:0]            p3_first_block;
  logic [LINES-1:0][SEGMENT_BITS+5:0] p3_block_row;
  logic signed [6:0]                  p3_first_column;
  logic signed [LINES-1:0][6:0]       p3_centered_row;
  logic                               p3_load;

  logic p3_clk;

  irec_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_load),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p3_load <= 1'b0;
    end else begin
      p3_load <= p2_load;
    end
  end

  always_ff @(posedge p3_clk) begin
    p3_segment      <= p2_segment;
    p3_gap          <= shifted_gap_next;
    p3_constant     <= constant_next;
    p3_plane_origin <= plane_origin_next;
    p3_first_block  <= first_block_next;
    p3_block_row    <= block_row_next;
    p3_first_column <= first_column_next;
    p3_centered_row <= centered_row_next;
    dc_value        <= dc_next;
    far_above       <= p2_far_above;
    far_left        <= p2_far_left;
    plane_slope_x   <= slope_x_next;
    plane_slope_y   <= slope_y_next;
    bilinear_weight <= twist_next;
  end

  // =============================================================================
  // P4: base and step of each line
  // =============================================================================

  // Lane k of a segment that starts at column x0 predicts from
  //   base + k step + (above[x] (H - 1 - y)) << lw
  // and shifts the sum right by 5 (plane) or lw + lh + 1 (bilinear). The
  // base holds the x0 step term. DC takes its value as the base.
  job_t p3_job;

  assign p3_job = p3_segment.job;

  logic signed [LINES-1:0][27:0] base_next;
  logic signed [LINES-1:0][19:0] step_next;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      logic [5:0] row;
      row = p3_segment.line + 6'(line);
      case (p3_job.mode)
        7'd1: begin
          base_next[line] = 28'(p3_plane_origin)
                          + 28'(p3_first_column) * 28'(plane_slope_x)
                          + 28'(signed'(p3_centered_row[line])) * 28'(plane_slope_y);
          step_next[line] = 20'(plane_slope_x);
        end
        7'd2: begin
          base_next[line] = signed'(p3_constant[line])
                          + ((28'(p3_first_block) * 28'(signed'(p3_gap[line]))) <<< LANE_BITS)
                          + ((28'(p3_block_row[line]) * 28'(bilinear_weight)) <<< LANE_BITS);
          step_next[line] = 20'(signed'(p3_gap[line])) + 20'(row) * 20'(bilinear_weight);
        end
        default: begin
          base_next[line] = 28'(dc_value);
          step_next[line] = '0;
        end
      endcase
    end
  end

  logic p4_clk;

  irec_clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (p3_load),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  logic signed [LINES-1:0][27:0] line_base;
  logic signed [LINES-1:0][19:0] line_step;

  always_ff @(posedge p4_clk) begin
    line_base <= base_next;
    line_step <= step_next;
  end

  // With one line a segment, the second line of the port repeats the first.
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      row_base[line] = line_base[line % LINES];
      row_step[line] = line_step[line % LINES];
    end
  end

endmodule
