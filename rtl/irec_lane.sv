// =============================================================================
// irec_lane.sv        Angular, DC, plane and bilinear predictor lane
// =============================================================================

module irec_lane
  import irec_pkg::*;
#(
  parameter int SPAN_SIZE = LANES + 4
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // From the window, end of P3
  input  logic                           window_valid,
  input  segment_t                       window_segment,
  input  sample_t  [SPAN_SIZE-1:0]       span,
  input  logic     [4:0]                 tap_offset,
  input  logic     [4:0]                 tap_phase,
  input  logic                           tap_reverse,
  input  logic     [1:0]                 tap_filter,
  input  logic     [5:0]                 lane_x,
  input  logic     [5:0]                 lane_y,
  input  sample_t                        edge_above,
  input  sample_t                        edge_left,

  // Job parameters from the edge statistics, end of P3, not read here
  // because the line surfaces carry DC, plane and bilinear
  input  sample_t                        dc_value,
  input  sample_t                        far_above,
  input  sample_t                        far_left,
  input  logic signed [15:0]             plane_slope_x,
  input  logic signed [15:0]             plane_slope_y,
  input  logic signed [12:0]             bilinear_weight,

  // Line surfaces from the edge statistics, end of P4
  input  logic signed [1:0][27:0]        row_base,
  input  logic signed [1:0][19:0]        row_step,

  // Registered prediction, end of P6
  output sample_t                        prediction
);

  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [1:0] {
    KIND_ANGULAR,
    KIND_EDGE,
    KIND_SURFACE
  } kind_t;

  // IPF weight by log2 size and distance from the edge
  // Rows hold 16 entries, zero from distance 10 on, so that every value of
  // the low four bits reads a defined weight.
  function automatic logic [5:0] ipf_weight(input logic [2:0] log2_size, input logic [5:0] distance);
    logic [15:0][5:0] row;
    case (log2_size)
      3'd2:    row = {36'd0, 6'd0,  6'd0,  6'd0,  6'd0,  6'd0,  6'd0,  6'd0,  6'd2,  6'd6,  6'd24};
      3'd3:    row = {36'd0, 6'd0,  6'd0,  6'd1,  6'd1,  6'd2,  6'd4,  6'd8,  6'd14, 6'd25, 6'd44};
      3'd4:    row = {36'd0, 6'd1,  6'd2,  6'd3,  6'd4,  6'd6,  6'd9,  6'd13, 6'd19, 6'd27, 6'd40};
      3'd5:    row = {36'd0, 6'd3,  6'd4,  6'd5,  6'd7,  6'd9,  6'd12, 6'd16, 6'd21, 6'd27, 6'd36};
      default: row = {36'd0, 6'd11, 6'd13, 6'd15, 6'd18, 6'd22, 6'd26, 6'd31, 6'd37, 6'd44, 6'd52};
    endcase
    if (distance[5:4] != 2'b00) begin
      return 6'd0;
    end
    return row[distance[3:0]];
  endfunction

  // =============================================================================
  // P4: taps, edge product and filter weights
  // =============================================================================

  job_t       job;
  logic [6:0] mode;
  logic [2:0] log2_width;
  logic [2:0] log2_height;
  kind_t      kind;
  logic [3:0] shift;

  assign job         = window_segment.job;
  assign mode        = job.mode;
  assign log2_width  = job.log2_width;
  assign log2_height = job.log2_height;

  // Kind of prediction and the right shift of its P5 sum
  always_comb begin
    if (mode == 7'd0) begin
      kind  = KIND_SURFACE;
      shift = 4'd0;
    end else if (mode == 7'd1) begin
      kind  = KIND_SURFACE;
      shift = 4'd5;
    end else if (mode == 7'd2) begin
      kind  = KIND_SURFACE;
      shift = 4'(log2_width) + 4'(log2_height) + 4'd1;
    end else if (mode == 7'd12 || mode == 7'd24) begin
      kind  = KIND_EDGE;
      shift = 4'd0;
    end else begin
      kind  = KIND_ANGULAR;
      shift = 4'd7;
    end
  end

  // Angular taps
  // The first tap lies at an offset of 0 to 8 with 8 lanes and of 1 to 7
  // with 4, so bit 3 of the offset marks offset 8 and bit 4 is always 0.
  // At 4 lanes the offset 8 input is left out, and with it span entry 11.
  sample_t [3:0] pick;
  sample_t [3:0] tap;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (LANES == 8 && tap_offset[3]) begin
        pick[index] = span[8 + index];
      end else begin
        pick[index] = span[4'(tap_offset[2:0]) + 4'(index)];
      end
    end
    for (int index = 0; index < 4; index++) begin
      tap[index] = tap_reverse ? pick[3 - index] : pick[index];
    end
  end

  // The filter sum is 32 (t0 + 2 t1 + t2) + p ((t2 + t3) - (t0 + t1)) + 64
  logic signed [11:0] tap_difference;
  logic [11:0]        tap_sum;

  assign tap_difference = 12'(tap[2]) + 12'(tap[3]) - 12'(tap[0]) - 12'(tap[1]);
  assign tap_sum        = 12'(tap[0]) + (12'(tap[1]) << 1) + 12'(tap[2]);

  // Bilinear edge product above[x] (H - 1 - y), shifted left by lw in P5
  logic [5:0]  rows_below;
  logic [15:0] edge_product;

  assign rows_below   = 6'((7'd1 << log2_height) - 7'd1 - 7'(lane_y));
  assign edge_product = 16'(edge_above) * 16'(rows_below);

  // Edge modes copy the above sample (mode 12) or the left one (mode 24)
  sample_t edge_value;

  assign edge_value = mode == 7'd24 ? edge_left : edge_above;

  // IPF: out = (wl left + wa above + (64 - wl - wa) pred + 32) >> 6
  // With the filter off both weights are 0 and the formula returns pred. The
  // edge term is formed in P5.
  logic [5:0]        weight_left;
  logic [5:0]        weight_above;
  logic signed [7:0] filter_weight;

  always_comb begin
    weight_left  = '0;
    weight_above = '0;
    if (job.ipf && mode <= 7'd18) begin
      weight_left = ipf_weight(log2_width, lane_x);
    end
    if (job.ipf && (mode <= 7'd2 || mode >= 7'd19)) begin
      weight_above = ipf_weight(log2_height, lane_y);
    end
  end

  // Near the corner the two weights add up to more than 64, so the weight of
  // the prediction goes negative.
  assign filter_weight = 8'sd64 - 8'(weight_left) - 8'(weight_above);

  // P4 registers
  logic               p4_valid;
  kind_t              p4_kind;
  logic [3:0]         p4_shift;
  logic [2:0]         p4_log2_width;
  logic               p4_bilinear;
  logic               p4_second_line;
  logic [LANE_BITS-1:0] p4_column;
  logic [4:0]         p4_phase;
  logic signed [11:0] p4_tap_difference;
  logic [11:0]        p4_tap_sum;
  logic [15:0]        p4_edge_product;
  sample_t            p4_edge_value;
  sample_t            p4_edge_above;
  sample_t            p4_edge_left;
  logic [5:0]         p4_weight_left;
  logic [5:0]         p4_weight_above;
  logic signed [7:0]  p4_filter_weight;

  logic p4_clk;

  irec_clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= window_valid;
    end
  end

  always_ff @(posedge p4_clk) begin
    p4_kind           <= kind;
    p4_shift          <= shift;
    p4_log2_width     <= log2_width;
    p4_bilinear       <= mode == 7'd2;
    p4_column         <= lane_x[LANE_BITS-1:0];
    p4_phase          <= tap_phase;
    p4_tap_difference <= tap_difference;
    p4_tap_sum        <= tap_sum;
    p4_edge_product   <= edge_product;
    p4_edge_value     <= edge_value;
    p4_edge_above     <= edge_above;
    p4_edge_left      <= edge_left;
    p4_weight_left    <= weight_left;
    p4_weight_above   <= weight_above;
    p4_filter_weight  <= filter_weight;
  end

  // Second line of a paired segment, 8 lanes only
  if (SEGMENT_LINES == 2) begin : g_second_line
    always_ff @(posedge p4_clk) begin
      p4_second_line <= lane_y != window_segment.line;
    end
  end else begin : g_one_line
    assign p4_second_line = 1'b0;
  end

  // =============================================================================
  // P5: prediction sum before the shift
  // =============================================================================

  logic signed [27:0] angular_total;
  logic signed [27:0] base;
  logic signed [19:0] step;
  logic signed [27:0] surface_total;
  logic signed [27:0] total_next;

  assign angular_total = (28'(p4_tap_sum) << 5) + 28'(p4_tap_difference) * 28'(signed'({1'b0, p4_phase})) + 28'sd64;

  assign base          = signed'(row_base[p4_second_line]);
  assign step          = signed'(row_step[p4_second_line]);
  assign surface_total = base + 28'(signed'({1'b0, p4_column})) * 28'(step)
                       + (p4_bilinear ? 28'(p4_edge_product) << p4_log2_width : 28'sd0);

  // Filter term of the edge samples
  logic [16:0] filter_edge;

  assign filter_edge = 17'(p4_weight_left) * 17'(p4_edge_left) + 17'(p4_weight_above) * 17'(p4_edge_above) + 17'd32;

  always_comb begin
    case (p4_kind)
      KIND_ANGULAR: total_next = angular_total;
      KIND_SURFACE: total_next = surface_total;
      default:      total_next = 28'(p4_edge_value);
    endcase
  end

  // P5 registers
  logic               p5_valid;
  logic signed [27:0] p5_total;
  logic [3:0]         p5_shift;
  logic [16:0]        p5_filter_edge;
  logic signed [7:0]  p5_filter_weight;

  logic p5_clk;

  irec_clock_gate u_p5_gate (
    .clk         (clk),
    .enable      (p4_valid),
    .test_enable (scan_en),
    .gated_clk   (p5_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge p5_clk) begin
    p5_total         <= total_next;
    p5_shift         <= p4_shift;
    p5_filter_edge   <= filter_edge;
    p5_filter_weight <= p4_filter_weight;
  end

  // =============================================================================
  // P6: shift, filter and clip
  // =============================================================================

  // Plane and bilinear values before the clip stay within 14 bits
  logic signed [13:0] unfiltered;
  logic signed [23:0] filtered_total;
  logic signed [17:0] filtered;
  sample_t            clipped;

  assign unfiltered     = 14'(p5_total >>> p5_shift);
  assign filtered_total = 24'(unfiltered) * 24'(p5_filter_weight) + 24'(signed'({1'b0, p5_filter_edge}));
  assign filtered       = 18'(filtered_total >>> 6);

  always_comb begin
    if (filtered < 0) begin
      clipped = '0;
    end else if (filtered > 18'sd1023) begin
      clipped = 10'd1023;
    end else begin
      clipped = 10'(filtered);
    end
  end

  logic p6_clk;

  irec_clock_gate u_p6_gate (
    .clk         (clk),
    .enable      (p5_valid),
    .test_enable (scan_en),
    .gated_clk   (p6_clk)
  );

  always_ff @(posedge p6_clk) begin
    prediction <= clipped;
  end

endmodule
