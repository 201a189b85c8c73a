// =============================================================================
// irec.sv             SATSUMA-IREC luma intra reconstruction top
// =============================================================================

module irec
  import irec_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // Residuals
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [127:0] res_data,
  input  logic         res_first,
  input  logic [3:0]   res_picture,

  // Reconstructed samples
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [95:0]  rec_data,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SPAN_SIZE    = 12;

  // ===========================================================================
  // Core reset pipeline
  // ===========================================================================

  // rst_n is taken at the port, passed through one more stage and then
  // copied once for each unit, so every unit leaves reset on the same edge
  // (C0+3) and the stream buffers raise ready for edge C0+4.
  localparam int RESET_DESCRIPTORS = 0;
  localparam int RESET_RESIDUALS   = 1;
  localparam int RESET_SAMPLES     = 2;
  localparam int RESET_SEQUENCER   = 3;
  localparam int RESET_RESIDUAL    = 4;
  localparam int RESET_LINE_BUFFER = 5;
  localparam int RESET_LEFT_COLUMN = 6;
  localparam int RESET_REFERENCE   = 7;
  localparam int RESET_WINDOW      = 8;
  localparam int RESET_EDGE_STATS  = 9;
  localparam int RESET_RECONSTRUCT = 10;
  localparam int RESET_REGISTERS   = 11;
  localparam int RESET_COPIES      = 12;

  logic                    reset_port_n;
  logic                    reset_stage_n;
  logic [RESET_COPIES-1:0] reset_copy_n;
  logic [LANES-1:0]        reset_lane_n;

  always_ff @(posedge clk) begin
    reset_port_n  <= rst_n;
    reset_stage_n <= reset_port_n;
    reset_copy_n  <= {RESET_COPIES{reset_stage_n}};
    reset_lane_n  <= {LANES{reset_stage_n}};
  end

  // The stream buffers also see the reset from the port on, so they take no
  // transfer from the first edge that samples rst_n low. A word taken while
  // the reset is still in the pipeline would otherwise be lost and shift the
  // realignment by one picture.
  logic reset_window_n;

  assign reset_window_n = rst_n & reset_port_n & reset_stage_n;

  // ===========================================================================
  // Stream buffers
  // ===========================================================================

  logic         descriptor_valid;
  logic         descriptor_ready;
  logic [63:0]  descriptor_data;

  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_first;
  logic [3:0]   beat_picture;

  logic         sample_valid;
  logic         sample_ready;
  logic [95:0]  sample_data;

  irec_skid_buffer #(.WIDTH(64)) u_descriptor_buffer (
    .clk       (clk),
    .reset_n   (reset_window_n & reset_copy_n[RESET_DESCRIPTORS]),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data),
    .out_valid (descriptor_valid),
    .out_ready (descriptor_ready),
    .out_data  (descriptor_data)
  );

  irec_skid_buffer #(.WIDTH(133)) u_residual_buffer (
    .clk       (clk),
    .reset_n   (reset_window_n & reset_copy_n[RESET_RESIDUALS]),
    .in_valid  (res_valid),
    .in_ready  (res_ready),
    .in_data   ({res_picture, res_first, res_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_picture, beat_first, beat_data})
  );

  irec_skid_buffer #(.WIDTH(96)) u_sample_buffer (
    .clk       (clk),
    .reset_n   (reset_window_n & reset_copy_n[RESET_SAMPLES]),
    .in_valid  (sample_valid),
    .in_ready  (sample_ready),
    .in_data   (sample_data),
    .out_valid (rec_valid),
    .out_ready (rec_ready),
    .out_data  (rec_data)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic                  alloc_valid;
  logic                  alloc_ready;
  alloc_t                alloc;
  logic                  skip_picture;
  logic                  abandon;
  logic [4:0]            rline_level;

  logic                  fetch_valid;
  logic                  fetch_ready;
  logic [10:0]           fetch_x;
  logic [10:0]           fetch_y;
  logic [2:0]            fetch_log2_width;
  logic [2:0]            fetch_log2_height;
  logic                  fetch_by_columns;
  logic [5:0]            fetch_above_units;
  logic [5:0]            fetch_left_units;
  logic                  fetch_corner;
  logic                  fetch_left_staged;
  logic                  fetch_above_staged;
  logic                  fetch_ctu_start;
  logic                  fetch_done;
  logic                  reference_load;

  logic                  issue_valid;
  segment_t              issue_segment;

  logic [10:0]           job_x;
  logic [10:0]           job_y;
  logic                  job_stage_right;
  logic                  job_stage_bottom;
  logic                  job_picture_first;
  logic                  output_release;
  logic                  writeback_idle;
  logic                  loop_hold;

  logic                  illegal_field;
  logic                  reserved_kind;
  logic                  picture_active;
  logic                  sequencer_aligning;

  irec_sequencer #(.OUTPUT_TILES(OUTPUT_TILES)) u_sequencer (
    .clk                (clk),
    .reset_n            (reset_copy_n[RESET_SEQUENCER]),
    .scan_en            (scan_en),
    .desc_valid         (descriptor_valid),
    .desc_ready         (descriptor_ready),
    .desc_data          (descriptor_data),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc              (alloc),
    .skip_picture       (skip_picture),
    .abandon            (abandon),
    .rline_level        (rline_level),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_x            (fetch_x),
    .fetch_y            (fetch_y),
    .fetch_log2_width   (fetch_log2_width),
    .fetch_log2_height  (fetch_log2_height),
    .fetch_by_columns   (fetch_by_columns),
    .fetch_above_units  (fetch_above_units),
    .fetch_left_units   (fetch_left_units),
    .fetch_corner       (fetch_corner),
    .fetch_left_staged  (fetch_left_staged),
    .fetch_above_staged (fetch_above_staged),
    .fetch_ctu_start    (fetch_ctu_start),
    .fetch_done         (fetch_done),
    .reference_load     (reference_load),
    .issue_valid        (issue_valid),
    .issue_segment      (issue_segment),
    .job_x              (job_x),
    .job_y              (job_y),
    .job_stage_right    (job_stage_right),
    .job_stage_bottom   (job_stage_bottom),
    .job_picture_first  (job_picture_first),
    .output_release     (output_release),
    .writeback_idle     (writeback_idle),
    .loop_hold          (loop_hold),
    .illegal_field      (illegal_field),
    .reserved_kind      (reserved_kind),
    .picture_active     (picture_active),
    .aligning           (sequencer_aligning)
  );

  // ===========================================================================
  // Residual buffer
  // ===========================================================================

  residual_t [LANES-1:0] rline_data;
  logic                  rline_pop;
  logic                  marker_error;
  logic                  picture_mismatch;
  logic                  residual_aligning;

  logic [3:0]            res_bank_enable;
  logic [3:0]            res_bank_write;
  logic [3:0][7:0]       res_bank_address;
  logic [3:0][127:0]     res_bank_write_data;
  logic [3:0][127:0]     res_bank_read_data;

  irec_residual u_residual (
    .clk              (clk),
    .reset_n          (reset_copy_n[RESET_RESIDUAL]),
    .scan_en          (scan_en),
    .res_valid        (beat_valid),
    .res_ready        (beat_ready),
    .res_data         (beat_data),
    .res_first        (beat_first),
    .res_picture      (beat_picture),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc            (alloc),
    .skip_picture     (skip_picture),
    .abandon          (abandon),
    .rline_level      (rline_level),
    .rline_data       (rline_data),
    .rline_pop        (rline_pop),
    .marker_error     (marker_error),
    .picture_mismatch (picture_mismatch),
    .aligning         (residual_aligning),
    .bank_enable      (res_bank_enable),
    .bank_write       (res_bank_write),
    .bank_address     (res_bank_address),
    .bank_write_data  (res_bank_write_data),
    .bank_read_data   (res_bank_read_data)
  );

  irec_sram u_res_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (res_bank_enable[0]),
    .write      (res_bank_write[0]),
    .address    (res_bank_address[0]),
    .write_data (res_bank_write_data[0]),
    .read_data  (res_bank_read_data[0])
  );

  irec_sram u_res_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (res_bank_enable[1]),
    .write      (res_bank_write[1]),
    .address    (res_bank_address[1]),
    .write_data (res_bank_write_data[1]),
    .read_data  (res_bank_read_data[1])
  );

  irec_sram u_res_bank2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (res_bank_enable[2]),
    .write      (res_bank_write[2]),
    .address    (res_bank_address[2]),
    .write_data (res_bank_write_data[2]),
    .read_data  (res_bank_read_data[2])
  );

  irec_sram u_res_bank3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (res_bank_enable[3]),
    .write      (res_bank_write[3]),
    .address    (res_bank_address[3]),
    .write_data (res_bank_write_data[3]),
    .read_data  (res_bank_read_data[3])
  );

  // ===========================================================================
  // Line buffer
  // ===========================================================================

  logic                  lb_read_valid;
  logic                  lb_read_ready;
  logic [9:0]            lb_read_word;
  logic                  lb_data_valid;
  sample_t [35:0]        lb_data;
  logic                  lb_write_valid;
  logic                  lb_write_ready;
  logic [10:0]           lb_write_x;
  sample_t [7:0]         lb_write_data;
  logic [1:0]            lb_write_mask;

  logic [2:0]            line_bank_enable;
  logic [2:0]            line_bank_write;
  logic [2:0][7:0]       line_bank_address;
  logic [2:0][127:0]     line_bank_write_data;
  logic [2:0][127:0]     line_bank_read_data;

  irec_line_buffer u_line_buffer (
    .clk             (clk),
    .reset_n         (reset_copy_n[RESET_LINE_BUFFER]),
    .scan_en         (scan_en),
    .lb_read_valid   (lb_read_valid),
    .lb_read_ready   (lb_read_ready),
    .lb_read_word    (lb_read_word),
    .lb_data_valid   (lb_data_valid),
    .lb_data         (lb_data),
    .lb_write_valid  (lb_write_valid),
    .lb_write_ready  (lb_write_ready),
    .lb_write_x      (lb_write_x),
    .lb_write_data   (lb_write_data),
    .lb_write_mask   (lb_write_mask),
    .bank_enable     (line_bank_enable),
    .bank_write      (line_bank_write),
    .bank_address    (line_bank_address),
    .bank_write_data (line_bank_write_data),
    .bank_read_data  (line_bank_read_data)
  );

  irec_sram u_line_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_bank_enable[0]),
    .write      (line_bank_write[0]),
    .address    (line_bank_address[0]),
    .write_data (line_bank_write_data[0]),
    .read_data  (line_bank_read_data[0])
  );

  irec_sram u_line_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_bank_enable[1]),
    .write      (line_bank_write[1]),
    .address    (line_bank_address[1]),
    .write_data (line_bank_write_data[1]),
    .read_data  (line_bank_read_data[1])
  );

  irec_sram u_line_bank2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_bank_enable[2]),
    .write      (line_bank_write[2]),
    .address    (line_bank_address[2]),
    .write_data (line_bank_write_data[2]),
    .read_data  (line_bank_read_data[2])
  );

  // ===========================================================================
  // Left column and reference builder
  // ===========================================================================

  logic [6:0]            left_read_row;
  sample_t [15:0]        left_read_data;
  logic                  left_write_valid;
  logic [6:0]            left_write_row;
  logic [7:0]            left_write_mask;
  sample_t [7:0]         left_write_data;

  logic                  stage_valid;
  logic                  stage_first;
  logic [5:0]            stage_index;
  logic [7:0]            stage_mask;
  sample_t [7:0]         stage_data;
  logic [1:0]            corner_valid;
  logic [1:0][6:0]       corner_index;
  sample_t [1:0]         corner_data;

  sample_t [REF_SIZE-1:0] reference_file;
  logic [15:0]           job_above_sum;
  logic [21:0]           job_above_moment;
  logic [15:0]           job_left_sum;
  logic [21:0]           job_left_moment;

  irec_left_column u_left_column (
    .clk         (clk),
    .reset_n     (reset_copy_n[RESET_LEFT_COLUMN]),
    .scan_en     (scan_en),
    .write_valid (left_write_valid),
    .write_row   (left_write_row),
    .write_mask  (left_write_mask),
    .write_data  (left_write_data),
    .read_row    (left_read_row),
    .read_data   (left_read_data)
  );

  irec_reference u_reference (
    .clk                (clk),
    .reset_n            (reset_copy_n[RESET_REFERENCE]),
    .scan_en            (scan_en),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_x            (fetch_x),
    .fetch_y            (fetch_y),
    .fetch_log2_width   (fetch_log2_width),
    .fetch_log2_height  (fetch_log2_height),
    .fetch_by_columns   (fetch_by_columns),
    .fetch_above_units  (fetch_above_units),
    .fetch_left_units   (fetch_left_units),
    .fetch_corner       (fetch_corner),
    .fetch_left_staged  (fetch_left_staged),
    .fetch_above_staged (fetch_above_staged),
    .fetch_ctu_start    (fetch_ctu_start),
    .fetch_done         (fetch_done),
    .reference_load     (reference_load),
    .lb_read_valid      (lb_read_valid),
    .lb_read_ready      (lb_read_ready),
    .lb_read_word       (lb_read_word),
    .lb_data_valid      (lb_data_valid),
    .lb_data            (lb_data),
    .left_read_row      (left_read_row),
    .left_read_data     (left_read_data),
    .stage_valid        (stage_valid),
    .stage_first        (stage_first),
    .stage_index        (stage_index),
    .stage_mask         (stage_mask),
    .stage_data         (stage_data),
    .corner_valid       (corner_valid),
    .corner_index       (corner_index),
    .corner_data        (corner_data),
    .reference_file     (reference_file),
    .above_sum          (job_above_sum),
    .above_moment       (job_above_moment),
    .left_sum           (job_left_sum),
    .left_moment        (job_left_moment)
  );

  // ===========================================================================
  // Prediction
  // ===========================================================================

  logic                          window_valid;
  segment_t                      window_segment;
  sample_t  [SPAN_SIZE-1:0]      span;
  logic     [LANES-1:0][4:0]     tap_offset;
  logic     [LANES-1:0][4:0]     tap_phase;
  logic     [LANES-1:0][1:0]     tap_filter;
  logic     [LANES-1:0]          tap_reverse;
  logic     [LANES-1:0][5:0]     lane_x;
  logic     [LANES-1:0][5:0]     lane_y;
  sample_t  [LANES-1:0]          edge_above;
  sample_t  [LANES-1:0]          edge_left;
  sample_t  [1:0]                line_left;
  logic                          prediction_valid;
  segment_t                      prediction_segment;
  sample_t  [LANES-1:0]          prediction;

  sample_t                       dc_value;
  sample_t                       far_above;
  sample_t                       far_left;
  logic signed [15:0]            plane_slope_x;
  logic signed [15:0]            plane_slope_y;
  logic signed [12:0]            bilinear_weight;
  logic signed [1:0][27:0]       row_base;
  logic signed [1:0][19:0]       row_step;

  irec_window #(.SPAN_SIZE(SPAN_SIZE)) u_window (
    .clk                (clk),
    .reset_n            (reset_copy_n[RESET_WINDOW]),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_segment      (issue_segment),
    .reference_file     (reference_file),
    .window_valid       (window_valid),
    .window_segment     (window_segment),
    .span               (span),
    .tap_offset         (tap_offset),
    .tap_phase          (tap_phase),
    .tap_filter         (tap_filter),
    .tap_reverse        (tap_reverse),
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
    .reset_n         (reset_copy_n[RESET_EDGE_STATS]),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_segment   (issue_segment),
    .reference_file  (reference_file),
    .above_sum       (job_above_sum),
    .above_moment    (job_above_moment),
    .left_sum        (job_left_sum),
    .left_moment     (job_left_moment),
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
    irec_lane #(.SPAN_SIZE(SPAN_SIZE)) u_lane (
      .clk             (clk),
      .reset_n         (reset_lane_n[lane]),
      .scan_en         (scan_en),
      .window_valid    (window_valid),
      .window_segment  (window_segment),
      .span            (span),
      .tap_offset      (tap_offset[lane]),
      .tap_phase       (tap_phase[lane]),
      .tap_filter      (tap_filter[lane]),
      .tap_reverse     (tap_reverse[lane]),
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

  // ===========================================================================
  // Reconstruction
  // ===========================================================================

  logic                  turnaround_valid;
  logic [7:0]            turnaround;

  irec_reconstruct #(.OUTPUT_TILES(OUTPUT_TILES)) u_reconstruct (
    .clk                (clk),
    .reset_n            (reset_copy_n[RESET_RECONSTRUCT]),
    .scan_en            (scan_en),
    .prediction_valid   (prediction_valid),
    .prediction_segment (prediction_segment),
    .prediction         (prediction),
    .job_x              (job_x),
    .job_y              (job_y),
    .job_stage_right    (job_stage_right),
    .job_stage_bottom   (job_stage_bottom),
    .job_picture_first  (job_picture_first),
    .output_release     (output_release),
    .writeback_idle     (writeback_idle),
    .loop_hold          (loop_hold),
    .rline_data         (rline_data),
    .rline_pop          (rline_pop),
    .rec_valid          (sample_valid),
    .rec_ready          (sample_ready),
    .rec_data           (sample_data),
    .stage_valid        (stage_valid),
    .stage_first        (stage_first),
    .stage_index        (stage_index),
    .stage_mask         (stage_mask),
    .stage_data         (stage_data),
    .corner_valid       (corner_valid),
    .corner_index       (corner_index),
    .corner_data        (corner_data),
    .left_write_valid   (left_write_valid),
    .left_write_row     (left_write_row),
    .left_write_mask    (left_write_mask),
    .left_write_data    (left_write_data),
    .lb_write_valid     (lb_write_valid),
    .lb_write_ready     (lb_write_ready),
    .lb_write_x         (lb_write_x),
    .lb_write_data      (lb_write_data),
    .lb_write_mask      (lb_write_mask),
    .turnaround_valid   (turnaround_valid),
    .turnaround         (turnaround)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic        port_reset_n;
  logic        request;
  logic        request_write;
  logic [5:0]  request_word;
  logic [31:0] request_data;
  logic        bank_ack;
  logic [31:0] bank_rdata;
  logic        bank_held;
  logic        held_seen;
  logic        clear_max;
  events_t     events;

  // Counted transfers
  // PICTURES and CUS count at the ports, so a word still waiting in a stream
  // buffer is not counted.
  logic picture_taken;
  logic cu_sent;

  always_ff @(posedge clk) begin
    picture_taken <= desc_valid & desc_ready & (desc_data[63:62] == 2'd0);
    cu_sent       <= rec_valid & rec_ready & rec_data[93];
  end

  always_comb begin
    events                  = '0;
    events.illegal_field    = illegal_field;
    events.reserved_kind    = reserved_kind;
    events.marker           = marker_error;
    events.picture_mismatch = picture_mismatch;
    events.picture_start    = picture_taken;
    events.cu_done          = cu_sent;
    events.turnaround_valid = turnaround_valid;
    events.turnaround       = turnaround;
    events.active           = picture_active;
    events.aligning         = sequencer_aligning | residual_aligning;
  end

  irec_register_port u_register_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .port_reset_n  (port_reset_n),
    .request       (request),
    .request_write (request_write),
    .request_word  (request_word),
    .request_data  (request_data),
    .bank_ack      (bank_ack),
    .bank_rdata    (bank_rdata),
    .bank_held     (bank_held),
    .held_seen     (held_seen)
  );

  irec_registers u_registers (
    .clk            (clk),
    .reset_n        (reset_copy_n[RESET_REGISTERS]),
    .reset_window_n (reset_window_n),
    .port_reset_n   (port_reset_n),
    .request        (request),
    .request_write  (request_write),
    .request_word   (request_word),
    .request_data   (request_data),
    .bank_ack       (bank_ack),
    .bank_rdata     (bank_rdata),
    .bank_held      (bank_held),
    .held_seen      (held_seen),
    .events         (events),
    .clear_max      (clear_max)
  );

  // ===========================================================================
  // Scan ports
  // ===========================================================================

  // Each chain ends in a placeholder register that takes its scan_in bit,
  // and the scan insertion stitches the chain through it. Chains 0 to 14 run
  // on clk and chain 15 on reg_clk. Both AND gates close in functional mode,
  // so the ports carry no timing there.
  logic [14:0] scan_core_tail;
  logic        scan_port_tail;

  always_ff @(posedge clk) begin
    scan_core_tail <= scan_in[14:0] & {15{scan_en}};
  end

  always_ff @(posedge reg_clk) begin
    scan_port_tail <= scan_in[15] & scan_en;
  end

  assign scan_out = {scan_port_tail, scan_core_tail} & {16{scan_en}};

endmodule
