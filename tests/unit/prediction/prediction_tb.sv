// =============================================================================
// prediction_tb.sv    Prediction pipeline under test, window to lanes
// =============================================================================

module prediction_tb
  import irec_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       issue_valid,
  input  segment_t                   issue_segment,
  input  sample_t  [REF_SIZE-1:0]    reference_file,
  output logic                       prediction_valid,
  output segment_t                   prediction_segment,
  output sample_t  [LANES-1:0]       prediction
);

  localparam int SPAN_SIZE = LANES + 4;

  logic                           window_valid;
  segment_t                       window_segment;
  sample_t  [SPAN_SIZE-1:0]       span;
  logic     [LANES-1:0][4:0]      tap_offset;
  logic     [LANES-1:0][4:0]      tap_phase;
  logic     [LANES-1:0]           tap_reverse;
  logic     [LANES-1:0][1:0]      tap_filter;
  logic     [LANES-1:0][5:0]      lane_x;
  logic     [LANES-1:0][5:0]      lane_y;
  sample_t  [LANES-1:0]           edge_above;
  sample_t  [LANES-1:0]           edge_left;
  sample_t  [1:0]                 line_left;
  sample_t                        dc_value;
  sample_t                        far_above;
  sample_t                        far_left;
  logic signed [15:0]             plane_slope_x;
  logic signed [15:0]             plane_slope_y;
  logic signed [12:0]             bilinear_weight;
  logic signed [1:0][27:0]        row_base;
  logic signed [1:0][19:0]        row_step;
  logic     [15:0]                above_sum;
  logic     [21:0]                above_moment;
  logic     [15:0]                left_sum;
  logic     [21:0]                left_moment;

  // Side sums of the issued segment's job, ready for its P2 as the reference
  // builder has them
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      logic [15:0] sum_above;
      logic [21:0] moment_above;
      logic [15:0] sum_left;
      logic [21:0] moment_left;
      sum_above    = '0;
      moment_above = '0;
      sum_left     = '0;
      moment_left  = '0;
      for (int j = 1; j <= 64; j++) begin
        if (j <= (1 << issue_segment.job.log2_width)) begin
          sum_above    = sum_above + 16'(reference_file[REF_CORNER + j]);
          moment_above = moment_above + 22'(j) * 22'(reference_file[REF_CORNER + j]);
        end
        if (j <= (1 << issue_segment.job.log2_height)) begin
          sum_left    = sum_left + 16'(reference_file[REF_CORNER - j]);
          moment_left = moment_left + 22'(j) * 22'(reference_file[REF_CORNER - j]);
        end
      end
      above_sum    <= sum_above;
      above_moment <= moment_above;
      left_sum     <= sum_left;
      left_moment  <= moment_left;
    end
  end

  irec_window #(
    .SPAN_SIZE (SPAN_SIZE)
  ) u_window (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .issue_valid        (issue_valid),
    .issue_segment      (issue_segment),
    .reference_file     (reference_file),
    .window_valid       (window_valid),
    .window_segment     (window_segment),
    .span               (span),
    .tap_offset         (tap_offset),
    .tap_phase          (tap_phase),
    .tap_reverse        (tap_reverse),
    .tap_filter         (tap_filter),
    .lane_x             (lane_x),
    .lane_y             (lane_y),
    .edge_above         (edge_above),
    .edge_left          (edge_left),
    .line_left          (line_left),
    .prediction_valid   (prediction_valid),
    .prediction_segment (prediction_segment)
  );

  irec_edge_stats u_edge_stats (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .issue_valid     (issue_valid),
    .issue_segment   (issue_segment),
    .reference_file  (reference_file),
    .above_sum       (above_sum),
    .above_moment    (above_moment),
    .left_sum        (left_sum),
    .left_moment     (left_moment),
    .line_left       (line_left),
    .dc_value        (dc_value),
    .far_above       (far_above),
    .far_left        (far_left),
    .plane_slope_x   (plane_slope_x),
    .plane_slope_y   (plane_slope_y),
    .bilinear_weight (bilinear_weight),
    .row_base        (row_base),
    .row_step        (row_step)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    irec_lane #(
      .SPAN_SIZE (SPAN_SIZE)
    ) u_lane (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (1'b0),
      .window_valid    (window_valid),
      .window_segment  (window_segment),
      .span            (span),
      .tap_offset      (tap_offset[lane]),
      .tap_phase       (tap_phase[lane]),
      .tap_reverse     (tap_reverse[lane]),
      .tap_filter      (tap_filter[lane]),
      .lane_x          (lane_x[lane]),
      .lane_y          (lane_y[lane]),
      .edge_above      (edge_above[lane]),
      .edge_left       (edge_left[lane]),
      .dc_value        (dc_value),
      .far_above       (far_above),
      .far_left        (far_left),
      .plane_slope_x   (plane_slope_x),
      .plane_slope_y   (plane_slope_y),
      .bilinear_weight (bilinear_weight),
      .row_base        (row_base),
      .row_step        (row_step),
      .prediction      (prediction[lane])
    );
  end

endmodule
