// =============================================================================
// irec_reconstruct.sv Residual add, edge write-back, transpose and tags
// =============================================================================

module irec_reconstruct
  import irec_pkg::*;
#(
  parameter int OUTPUT_TILES = irec_pkg::OUTPUT_TILES
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // Registered prediction, end of P6
  input  logic                           prediction_valid,
  input  segment_t                       prediction_segment,
  input  sample_t  [LANES-1:0]           prediction,

  // Job context from the sequencer
  input  logic     [10:0]                job_x,
  input  logic     [10:0]                job_y,
  input  logic                           job_stage_right,
  input  logic                           job_stage_bottom,
  input  logic                           job_picture_first,
  output logic                           output_release,
  output logic                           writeback_idle,
  input  logic                           loop_hold,

  // Residual lines
  input  residual_t [LANES-1:0]          rline_data,
  output logic                           rline_pop,

  // Output to the rec skid buffer
  output logic                           rec_valid,
  input  logic                           rec_ready,
  output logic     [95:0]                rec_data,

  // Edge write-back to the reference builder
  output logic                           stage_valid,
  output logic                           stage_first,
  output logic     [5:0]                 stage_index,
  output logic     [7:0]                 stage_mask,
  output sample_t  [7:0]                 stage_data,
  output logic     [1:0]                 corner_valid,
  output logic     [1:0][6:0]            corner_index,
  output sample_t  [1:0]                 corner_data,

  // Left column writes
  output logic                           left_write_valid,
  output logic     [6:0]                 left_write_row,
  output logic     [7:0]                 left_write_mask,
  output sample_t  [7:0]                 left_write_data,

  // Line buffer writes
  output logic                           lb_write_valid,
  input  logic                           lb_write_ready,
  output logic     [10:0]                lb_write_x,
  output sample_t  [7:0]                 lb_write_data,
  output logic     [1:0]                 lb_write_mask,

  // Events
  output logic                           turnaround_valid,
  output logic     [7:0]                 turnaround
);

  localparam int LB_DEPTH      = 8;
  localparam int LANE_BITS     = $clog2(LANES);
  localparam int QUADS         = LANES / 4;
  localparam int TILE_SEGMENTS = 64 / LANES;
  localparam int FILL_BITS     = $clog2(TILE_SEGMENTS + 1);

  // Tile write patterns
  typedef enum logic [2:0] {
    ROWS,
    COLUMNS,
    COLUMNS_NARROW,
    COLUMNS_SHORT,
    COLUMNS_SMALL
  } pattern_t;

  // R stage
  logic                    r_valid;
  segment_t                r_segment;
  sample_t  [LANES-1:0]    r_sample;

  // Segment geometry at R
  job_t                    job;
  logic     [5:0]          line;
  logic [SEGMENT_BITS-1:0] segment;
  logic                    short_lines;
  logic                    paired;
  logic [SEGMENT_BITS-1:0] last_segment;
  logic     [6:0]          line_count;
  logic                    line_end;
  logic                    last_line;
  logic     [2:0]          tile_beat;
  logic                    tile_half;
  pattern_t                pattern;
  logic     [4:0]          unit_x;
  logic     [4:0]          unit_y;
  logic     [6:0]          row_base;
  logic     [6:0]          segment_units;

  // Output tiles
  sample_t  [7:0][7:0]     tile_write_data;
  logic     [7:0][7:0]     tile_write_enable;
  logic     [7:0]          tag_write_enable;
  logic     [7:0][12:0]    tag_write_data;
  sample_t  [OUTPUT_TILES-1:0][7:0][7:0] tile_sample;
  logic     [OUTPUT_TILES-1:0][7:0][12:0] tile_tag;
  logic     [OUTPUT_TILES-1:0] tile_closed;
  logic     [OUTPUT_TILES-1:0] tile_rows;
  logic     [OUTPUT_TILES-1:0] tile_first;
  logic     [OUTPUT_TILES-1:0] tile_last;
  logic     [OUTPUT_TILES-1:0][FILL_BITS-1:0] tile_filled;
  logic     [OUTPUT_TILES-1:0][3:0] tile_count;
  logic     [1:0]          write_tile;
  logic     [1:0]          read_tile;
  logic     [1:0]          write_index;
  logic     [1:0]          read_index;
  logic     [FILL_BITS-1:0] write_filled;
  logic     [2:0]          read_beat;
  logic                    tile_close;
  logic                    beat_ready;
  logic                    beat_last;
  logic                    transfer;
  logic                    release_tile;

  // Edge writes before their output registers
  logic                    left_valid_next;
  logic     [6:0]          left_row_next;
  logic     [7:0]          left_mask_next;
  sample_t  [7:0]          left_data_next;
  logic     [1:0]          corner_valid_next;
  logic     [1:0][6:0]     corner_index_next;
  sample_t  [1:0]          corner_data_next;
  logic     [LANES-1:0]    left_mask_held;
  sample_t  [LANES-1:0]    left_data_held;
  logic     [QUADS-1:0]    corner_held;
  logic     [QUADS-1:0][6:0] corner_index_held;
  sample_t  [QUADS-1:0]    corner_data_held;

  // Line buffer queue
  sample_t  [7:0]          bottom_collect;
  logic                    bottom_write;
  logic                    lb_push;
  logic     [10:0]         lb_push_x;
  sample_t  [7:0]          lb_push_data;
  logic     [1:0]          lb_push_mask;
  logic     [LB_DEPTH-1:0][10:0] lb_queue_x;
  sample_t  [LB_DEPTH-1:0][7:0]  lb_queue_data;
  logic     [LB_DEPTH-1:0][1:0]  lb_queue_mask;
  logic     [2:0]          lb_head;
  logic     [2:0]          lb_tail;
  logic     [3:0]          lb_level;

  // Turnaround monitor
  logic                    counting;
  logic     [7:0]          count;
  logic     [7:0]          count_next;

  // ---------------------------------------------------------------------------
  // Residual add and clip into R
  // ---------------------------------------------------------------------------

  assign rline_pop = prediction_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid   <= 1'b0;
      r_segment <= '0;
    end else begin
      r_valid   <= prediction_valid;
      r_segment <= prediction_segment;
    end
  end

  // Only the low ten bits of the residual go through an adder. Its upper six
  // bits and the carry decide the clip: the sum is in range only when they
  // are 0 without a carry or all ones with one.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [10:0] low_sum;
      logic        high_zero;
      logic        high_ones;

      low_sum   = {1'b0, prediction[k]} + {1'b0, rline_data[k][9:0]};
      high_zero = (rline_data[k][15:10] == 6'b000000);
      high_ones = (rline_data[k][15:10] == 6'b111111);
      if ((high_zero && !low_sum[10]) || (high_ones && low_sum[10])) begin
        r_sample[k] <= low_sum[9:0];
      end else if (rline_data[k][15]) begin
        r_sample[k] <= '0;
      end else begin
        r_sample[k] <= 10'd1023;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Segment geometry
  // ---------------------------------------------------------------------------

  // A line is a row, or for a job computed by columns a column. With 8
  // lanes, lines of four go in pairs, line and line + 1.
  assign job     = r_segment.job;
  assign line    = r_segment.line;
  assign segment = r_segment.segment;
  assign unit_x  = job_x[4:0];
  assign unit_y  = job_y[4:0];

  always_comb begin
    logic [2:0] log2_length;
    logic [2:0] log2_count;

    log2_length  = job.by_columns ? job.log2_height : job.log2_width;
    log2_count   = job.by_columns ? job.log2_width : job.log2_height;
    short_lines  = (log2_length == 3'd2);
    paired       = (LANES == 8) && short_lines;
    last_segment = (log2_length <= 3'(LANE_BITS)) ? '0
                 : SEGMENT_BITS'((8'd1 << (log2_length - 3'(LANE_BITS))) - 8'd1);
    line_count   = 7'(8'd1 << log2_count);
    line_end     = (segment == last_segment);
    last_line    = paired ? ({1'b0, line} == line_count - 7'd2) : ({1'b0, line} == line_count - 7'd1);

    // The half of the beat that a 4-lane segment fills
    tile_half = short_lines ? line[0] : segment[0];

    if (!job.by_columns) begin
      pattern = ROWS;
      if (short_lines) begin
        tile_beat = line[3:1];
      end else begin
        tile_beat = 3'(({3'b000, line} << (log2_length - 3'd3)) | 9'(segment >> (3 - LANE_BITS)));
      end
    end else if (job.log2_width == 3'd2 && job.log2_height == 3'd2) begin
      pattern   = (LANES == 8) ? COLUMNS_SMALL : COLUMNS_NARROW;
      tile_beat = 3'(line[3:1]);
    end else if (short_lines) begin
      pattern   = COLUMNS_SHORT;
      tile_beat = line[3:1];
    end else if (job.log2_width == 3'd2) begin
      pattern   = COLUMNS_NARROW;
      tile_beat = {segment[0], line[1:0]};
    end else begin
      pattern   = COLUMNS;
      tile_beat = line[2:0];
    end
  end

  assign row_base      = {unit_y, 2'b00};
  assign segment_units = 7'({segment, {LANE_BITS{1'b0}}}) >> 2;

  // ---------------------------------------------------------------------------
  // Edges for the next job of the CU
  // ---------------------------------------------------------------------------

  // Both edge kinds reduce to the ends of the lines or to the last line,
  // depending on the direction of the job.
  always_comb begin
    logic line_ends;

    line_ends   = (job_stage_right && !job.by_columns) || (job_stage_bottom && job.by_columns);
    stage_valid = 1'b0;
    stage_first = 1'b0;
    stage_index = '0;
    stage_mask  = '0;
    stage_data  = '0;
    for (int k = 0; k < LANES; k++) begin
      stage_data[k] = r_sample[k];
    end

    if (r_valid && line_ends && line_end) begin
      stage_valid = 1'b1;
      stage_first = (line == 6'd0);
      stage_index = {line[5:2], 2'b00};
      if (paired) begin
        stage_mask                        = 8'b11 << line[1:0];
        stage_data[line[1:0]]             = r_sample[LANES/2-1];
        stage_data[2'(line[1:0] + 2'd1)]  = r_sample[LANES-1];
      end else begin
        stage_mask                        = 8'b1 << line[1:0];
        stage_data[line[1:0]]             = r_sample[LANES-1];
      end
    end else if (r_valid && (job_stage_right || job_stage_bottom) && !line_ends && last_line) begin
      stage_valid = 1'b1;
      stage_first = (segment == '0);
      if (paired) begin
        stage_index = '0;
        stage_mask  = 8'h0F;
        stage_data  = {r_sample[LANES-1 -: 4], r_sample[LANES-1 -: 4]};
      end else begin
        stage_index = {segment, {LANE_BITS{1'b0}}};
        stage_mask  = 8'((9'd1 << LANES) - 9'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Right column into the left column
  // ---------------------------------------------------------------------------

  always_comb begin
    logic [6:0] row;

    left_valid_next = 1'b0;
    left_row_next   = '0;
    left_mask_next  = '0;
    left_data_next  = '0;
    row             = row_base + {1'b0, line};
    for (int k = 0; k < LANES; k++) begin
      left_data_next[k] = r_sample[k];
    end

    if (r_valid && !job.by_columns && line_end) begin
      left_valid_next = 1'b1;
      left_row_next   = {row[6:2], 2'b00};
      if (paired) begin
        left_mask_next                      = 8'b11 << row[1:0];
        left_data_next[row[1:0]]            = r_sample[LANES/2-1];
        left_data_next[2'(row[1:0] + 2'd1)] = r_sample[LANES-1];
      end else begin
        left_mask_next           = 8'b1 << row[1:0];
        left_data_next[row[1:0]] = r_sample[LANES-1];
      end
    end else if (r_valid && job.by_columns && last_line) begin
      left_valid_next = 1'b1;
      if (paired) begin
        left_row_next  = row_base;
        left_mask_next = 8'h0F;
        left_data_next = {r_sample[LANES-1 -: 4], r_sample[LANES-1 -: 4]};
      end else begin
        left_row_next  = row_base + {1'b0, segment, {LANE_BITS{1'b0}}};
        left_mask_next = 8'((9'd1 << LANES) - 9'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bottom-right samples of 4x4 units into the corner store
  // ---------------------------------------------------------------------------

  // A segment covers one 4x4 unit column, or two with 8 lanes. Each unit's
  // bottom-right sample is the last of its four in the unit's last line.
  always_comb begin
    logic [6:0] across;
    logic [6:0] down;

    corner_valid_next = '0;
    corner_index_next = '0;
    corner_data_next  = '0;

    if (!job.by_columns) begin
      across = paired ? {2'b00, unit_x} : 7'({2'b00, unit_x} + segment_units);
      down   = 7'({2'b00, unit_y} + {3'b000, line[5:2]});
    end else begin
      across = 7'({2'b00, unit_x} + {3'b000, line[5:2]});
      down   = paired ? {2'b00, unit_y} : 7'({2'b00, unit_y} + segment_units);
    end

    if (r_valid && paired && line[1:0] == 2'd2) begin
      corner_valid_next[0] = 1'b1;
      corner_index_next[0] = across - down + 7'd32;
      corner_data_next[0]  = r_sample[LANES-1];
    end else if (r_valid && !paired && line[1:0] == 2'd3) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        corner_valid_next[quad] = 1'b1;
        corner_data_next[quad]  = r_sample[4 * quad + 3];
        if (!job.by_columns) begin
          corner_index_next[quad] = across + 7'(quad) - down + 7'd32;
        end else begin
          corner_index_next[quad] = across - down - 7'(quad) + 7'd32;
        end
      end
    end
  end

  // Left column and corner writes leave a cycle after R. No job reads them
  // sooner: the next job of a CU takes its edges from the staging array, and
  // a new CU fetches only after writeback_idle. Only the samples and corners
  // that the lanes can write are registered (with 4 lanes samples 0 to 3 and
  // one corner), and the rest of each port is 0.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      left_write_valid <= 1'b0;
      corner_held      <= '0;
    end else begin
      left_write_valid <= left_valid_next;
      corner_held      <= corner_valid_next[QUADS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    left_write_row    <= left_row_next;
    left_mask_held    <= left_mask_next[LANES-1:0];
    left_data_held    <= left_data_next[LANES-1:0];
    corner_index_held <= corner_index_next[QUADS-1:0];
    corner_data_held  <= corner_data_next[QUADS-1:0];
  end

  assign left_write_mask = 8'(left_mask_held);
  assign left_write_data = 80'(left_data_held);
  assign corner_valid    = 2'(corner_held);
  assign corner_index    = 14'(corner_index_held);
  assign corner_data     = 20'(corner_data_held);

  // ---------------------------------------------------------------------------
  // Bottom row into the line buffer
  // ---------------------------------------------------------------------------

  // With 4 lanes, the two segments of a row that share a beat are joined
  // into one write, so the queue sees the same rate as with 8 lanes.
  always_comb begin
    logic collect;

    lb_push      = 1'b0;
    lb_push_x    = job_x;
    lb_push_data = '0;
    lb_push_mask = 2'b11;
    collect      = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lb_push_data[k] = r_sample[k];
    end

    if (r_valid && !job.by_columns && last_line) begin
      if (short_lines) begin
        lb_push      = 1'b1;
        lb_push_data = {r_sample[LANES-1 -: 4], r_sample[LANES-1 -: 4]};
        lb_push_mask = 2'b01;
      end else if (LANES == 8) begin
        lb_push   = 1'b1;
        lb_push_x = job_x + 11'(segment_units);
      end else begin
        lb_push      = segment[0];
        collect      = !segment[0];
        lb_push_x    = job_x + 11'({segment[SEGMENT_BITS-1:1], 1'b0});
        lb_push_data = bottom_collect;
        for (int k = 0; k < 4; k++) begin
          lb_push_data[4 * segment[0] + k] = r_sample[k];
        end
      end
    end else if (r_valid && job.by_columns && line_end) begin
      collect      = 1'b1;
      lb_push_data = bottom_collect;
      lb_push_x    = job_x + {6'b0, line[5:3], 1'b0};
      if (paired) begin
        lb_push_data[line[2:0]]                = r_sample[LANES/2-1];
        lb_push_data[3'(line[2:0] + 3'd1)]     = r_sample[LANES-1];
        lb_push = (line[2:0] == 3'd6) || (job.log2_width == 3'd2 && line[2:0] == 3'd2);
      end else begin
        lb_push_data[line[2:0]]                = r_sample[LANES-1];
        lb_push = (line[2:0] == 3'd7) || (job.log2_width == 3'd2 && line[2:0] == 3'd3);
      end
      if (job.log2_width == 3'd2) begin
        lb_push_mask = 2'b01;
      end
    end
    bottom_write = collect;
  end

  always_ff @(posedge clk) begin
    if (bottom_write) begin
      bottom_collect <= lb_push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lb_head  <= '0;
      lb_tail  <= '0;
      lb_level <= '0;
    end else begin
      if (lb_push) begin
        lb_tail <= lb_tail + 3'd1;
      end
      if (lb_write_valid && lb_write_ready) begin
        lb_head <= lb_head + 3'd1;
      end
      lb_level <= lb_level + {3'b0, lb_push} - {3'b0, lb_write_valid && lb_write_ready};
    end
  end

  for (genvar entry = 0; entry < LB_DEPTH; entry++) begin : g_lb_queue
    logic           entry_clk;
    logic [10:0]    stored_x;
    sample_t [7:0]  stored_data;
    logic [1:0]     stored_mask;

    irec_clock_gate u_gate (
      .clk         (clk),
      .enable      (lb_push && lb_tail == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_x    <= lb_push_x;
      stored_data <= lb_push_data;
      stored_mask <= lb_push_mask;
    end

    assign lb_queue_x[entry]    = stored_x;
    assign lb_queue_data[entry] = stored_data;
    assign lb_queue_mask[entry] = stored_mask;
  end

  assign lb_write_valid = (lb_level != 4'd0);
  assign lb_write_x     = lb_queue_x[lb_head];
  assign lb_write_data  = lb_queue_data[lb_head];
  assign lb_write_mask  = lb_queue_mask[lb_head];
  assign writeback_idle = (lb_level == 4'd0) && !left_write_valid && (corner_valid == 2'b00);

  // ---------------------------------------------------------------------------
  // Output tiles
  // ---------------------------------------------------------------------------

  // A tile holds 64 samples as eight beats. Rows pass straight through it;
  // columns are written across it and leave as rows once it is closed.
  if (LANES == 8) begin : g_write8

    // Every segment becomes exactly one beat
    always_comb begin
      for (int beat = 0; beat < 8; beat++) begin
        for (int position = 0; position < 8; position++) begin
          case (pattern)
            ROWS: begin
              tile_write_data[beat][position]   = r_sample[position];
              tile_write_enable[beat][position] = (tile_beat == 3'(beat));
            end
            COLUMNS: begin
              tile_write_data[beat][position]   = r_sample[beat];
              tile_write_enable[beat][position] = (tile_beat == 3'(position));
            end
            COLUMNS_NARROW: begin
              tile_write_data[beat][position]   = r_sample[2 * (beat % 4) + position / 4];
              tile_write_enable[beat][position] = (tile_beat[2] == 1'(beat / 4)) && (tile_beat[1:0] == 2'(position % 4));
            end
            COLUMNS_SHORT: begin
              tile_write_data[beat][position]   = r_sample[4 * (position % 2) + beat % 4];
              tile_write_enable[beat][position] = (tile_beat[2] == 1'(beat / 4)) && (tile_beat[1:0] == 2'(position / 2));
            end
            default: begin
              tile_write_data[beat][position]   = r_sample[4 * (position % 2) + 2 * (beat % 2) + position / 4];
              tile_write_enable[beat][position] = (beat < 2) && (tile_beat[1:0] == 2'((position % 4) / 2));
            end
          endcase
        end
      end
    end

    always_comb begin
      logic [4:0] column_x;
      logic [6:0] row_y;

      column_x = 5'(unit_x + {line[5:3], 1'b0});
      row_y    = row_base + {1'b0, segment, 3'b000};

      for (int beat = 0; beat < 8; beat++) begin
        case (pattern)
          ROWS: begin
            tag_write_enable[beat] = (tile_beat == 3'(beat));
            tag_write_data[beat]   = {short_lines, 7'(row_base + {1'b0, line}), short_lines ? unit_x : 5'(unit_x + {segment, 1'b0})};
          end
          COLUMNS: begin
            tag_write_enable[beat] = 1'b1;
            tag_write_data[beat]   = {1'b0, 7'(row_y + 7'(beat)), column_x};
          end
          COLUMNS_NARROW: begin
            tag_write_enable[beat] = (tile_beat[2] == 1'(beat / 4));
            tag_write_data[beat]   = {1'b1, 7'(row_y + 7'(2 * (beat % 4))), unit_x};
          end
          COLUMNS_SHORT: begin
            tag_write_enable[beat] = (tile_beat[2] == 1'(beat / 4));
            tag_write_data[beat]   = {1'b0, 7'(row_base + 7'(beat % 4)), 5'(unit_x + {line[5:3], 1'b0})};
          end
          default: begin
            tag_write_enable[beat] = (beat < 2);
            tag_write_data[beat]   = {1'b1, 7'(row_base + 7'(2 * (beat % 2))), unit_x};
          end
        endcase
      end
    end

  end else begin : g_write4

    // Every segment fills half a beat: a row segment one half of its beat,
    // a column segment four beats of one column. A 4x4 job computed by
    // columns is a narrow job of one segment position.
    always_comb begin
      for (int beat = 0; beat < 8; beat++) begin
        for (int position = 0; position < 8; position++) begin
          case (pattern)
            ROWS: begin
              tile_write_data[beat][position]   = r_sample[position % 4];
              tile_write_enable[beat][position] = (tile_beat == 3'(beat)) && (tile_half == 1'(position / 4));
            end
            COLUMNS: begin
              tile_write_data[beat][position]   = r_sample[beat % 4];
              tile_write_enable[beat][position] = (line[2:0] == 3'(position)) && (segment[0] == 1'(beat / 4));
            end
            COLUMNS_SHORT: begin
              tile_write_data[beat][position]   = r_sample[beat % 4];
              tile_write_enable[beat][position] = (line[2:0] == 3'(position)) && (line[3] == 1'(beat / 4));
            end
            default: begin
              tile_write_data[beat][position]   = r_sample[2 * (beat % 2) + position / 4];
              tile_write_enable[beat][position] = (segment[1:0] == 2'(beat / 2)) && (line[1:0] == 2'(position % 4));
            end
          endcase
        end
      end
    end

    always_comb begin
      logic [4:0] column_x;
      logic [6:0] row_y;

      column_x = 5'(unit_x + {line[5:3], 1'b0});
      row_y    = row_base + {1'b0, segment[SEGMENT_BITS-1:1], 3'b000};

      for (int beat = 0; beat < 8; beat++) begin
        case (pattern)
          ROWS: begin
            tag_write_enable[beat] = (tile_beat == 3'(beat));
            tag_write_data[beat]   = {short_lines, 7'(row_base + {1'b0, line[5:1], !short_lines && line[0]}),
                                      short_lines ? unit_x : 5'(unit_x + {segment[SEGMENT_BITS-1:1], 1'b0})};
          end
          COLUMNS: begin
            tag_write_enable[beat] = (segment[0] == 1'(beat / 4));
            tag_write_data[beat]   = {1'b0, 7'(row_y + 7'(beat)), column_x};
          end
          COLUMNS_SHORT: begin
            tag_write_enable[beat] = (line[3] == 1'(beat / 4));
            tag_write_data[beat]   = {1'b0, 7'(row_base + 7'(beat % 4)), column_x};
          end
          default: begin
            tag_write_enable[beat] = (segment[1:0] == 2'(beat / 2));
            tag_write_data[beat]   = {1'b1, 7'(row_base + {1'b0, segment, 2'b00} + 7'(2 * (beat % 2))), unit_x};
          end
        endcase
      end
    end

  end

  // The tile pointers have a fourth code that only a start without reset
  // can leave in them. Reads clamp it to the last tile, so that they stay
  // defined from any start state.
  assign write_index = (write_tile > 2'(OUTPUT_TILES - 1)) ? 2'(OUTPUT_TILES - 1) : write_tile;
  assign read_index  = (read_tile > 2'(OUTPUT_TILES - 1)) ? 2'(OUTPUT_TILES - 1) : read_tile;

  // A tile closes with its last segment or with the job's
  assign write_filled = tile_filled[write_index];
  assign tile_close   = r_valid && (write_filled == FILL_BITS'(TILE_SEGMENTS - 1) || r_segment.last_of_job);

  for (genvar t = 0; t < OUTPUT_TILES; t++) begin : g_tile
    for (genvar beat = 0; beat < 8; beat++) begin : g_beat
      logic        tag_clk;
      logic [12:0] tag_stored;

      irec_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (r_valid && write_tile == 2'(t) && tag_write_enable[beat]),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_stored <= tag_write_data[beat];
      end

      assign tile_tag[t][beat] = tag_stored;

      for (genvar position = 0; position < 8; position++) begin : g_sample
        logic    sample_clk;
        sample_t stored;

        irec_clock_gate u_gate (
          .clk         (clk),
          .enable      (r_valid && write_tile == 2'(t) && tile_write_enable[beat][position]),
          .test_enable (scan_en),
          .gated_clk   (sample_clk)
        );

        always_ff @(posedge sample_clk) begin
          stored <= tile_write_data[beat][position];
        end

        assign tile_sample[t][beat][position] = stored;
      end
    end
  end

  // Tile state. A beat of rows can leave before its tile closes, once all of
  // its segments are in.
  assign beat_ready = tile_closed[read_index] ? ({1'b0, read_beat} < tile_count[read_index])
                                              : (tile_rows[read_index] && FILL_BITS'(read_beat) < (tile_filled[read_index] >> (3 - LANE_BITS)));
  assign beat_last  = tile_closed[read_index] && ({1'b0, read_beat} == tile_count[read_index] - 4'd1);
  assign transfer   = rec_valid && rec_ready;

  assign release_tile = transfer && beat_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_closed <= '0;
      tile_rows   <= '0;
      tile_first  <= '0;
      tile_last   <= '0;
      tile_filled <= '0;
      tile_count  <= '0;
      write_tile  <= '0;
      read_tile   <= '0;
      read_beat   <= '0;
    end else begin
      if (r_valid) begin
        tile_filled[write_tile] <= write_filled + FILL_BITS'(1);
        tile_rows[write_tile]   <= !job.by_columns;
        if (line == 6'd0 && segment == '0 && job_picture_first) begin
          tile_first[write_tile] <= 1'b1;
        end
        if (tile_close) begin
          tile_closed[write_tile] <= 1'b1;
          tile_count[write_tile]  <= 4'((write_filled + FILL_BITS'(1)) >> (3 - LANE_BITS));
          tile_last[write_tile]   <= r_segment.last_of_job && job.last_of_cu;
          write_tile              <= (write_tile == 2'(OUTPUT_TILES - 1)) ? 2'd0 : write_tile + 2'd1;
        end
      end

      if (transfer) begin
        read_beat <= read_beat + 3'd1;
      end
      if (release_tile) begin
        tile_closed[read_tile] <= 1'b0;
        tile_rows[read_tile]   <= 1'b0;
        tile_first[read_tile]  <= 1'b0;
        tile_last[read_tile]   <= 1'b0;
        tile_filled[read_tile] <= '0;
        tile_count[read_tile]  <= '0;
        read_tile              <= (read_tile == 2'(OUTPUT_TILES - 1)) ? 2'd0 : read_tile + 2'd1;
        read_beat              <= '0;
      end
    end
  end

  assign output_release = release_tile;

  // ---------------------------------------------------------------------------
  // Output beat
  // ---------------------------------------------------------------------------

  assign rec_valid = beat_ready;

  always_comb begin
    logic [12:0] tag;

    tag      = tile_tag[read_index][read_beat];
    rec_data = '0;
    for (int k = 0; k < 8; k++) begin
      rec_data[10 * k +: 10] = tile_sample[read_index][read_beat][k];
    end
    rec_data[92:80] = tag;
    rec_data[93]    = beat_last && tile_last[read_index];
    rec_data[94]    = (read_beat == 3'd0) && tile_first[read_index];
  end

  // ---------------------------------------------------------------------------
  // Turnaround monitor
  // ---------------------------------------------------------------------------

  // The count runs from the cycle R holds a job's last segment up to, not
  // including, the cycle R holds the next job's first one. Both ends move
  // with the cycles held in that interval, so those are left out.

  assign count_next = (count == 8'd255 || loop_hold) ? count : count + 8'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counting         <= 1'b0;
      count            <= '0;
      turnaround_valid <= 1'b0;
      turnaround       <= '0;
    end else begin
      turnaround_valid <= 1'b0;
      if (r_valid && r_segment.last_of_job && !job.last_of_cu) begin
        counting <= 1'b1;
        count    <= loop_hold ? 8'd0 : 8'd1;
      end else if (counting && r_valid) begin
        counting         <= 1'b0;
        turnaround_valid <= 1'b1;
        turnaround       <= count;
      end else if (counting) begin
        count <= count_next;
      end
    end
  end

endmodule
