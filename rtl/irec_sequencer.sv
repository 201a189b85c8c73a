// =============================================================================
// irec_sequencer.sv   Descriptor decode, derived-tree jobs and segment issue
// =============================================================================

module irec_sequencer
  import irec_pkg::*;
#(
  parameter int OUTPUT_TILES = irec_pkg::OUTPUT_TILES
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // Descriptor stream
  input  logic                           desc_valid,
  output logic                           desc_ready,
  input  logic     [63:0]                desc_data,

  // Residual allocation
  output logic                           alloc_valid,
  input  logic                           alloc_ready,
  output alloc_t                         alloc,
  input  logic                           skip_picture,
  input  logic                           abandon,
  input  logic     [4:0]                 rline_level,

  // Reference preparation
  output logic                           fetch_valid,
  input  logic                           fetch_ready,
  output logic     [10:0]                fetch_x,
  output logic     [10:0]                fetch_y,
  output logic     [2:0]                 fetch_log2_width,
  output logic     [2:0]                 fetch_log2_height,
  output logic                           fetch_by_columns,
  output logic     [5:0]                 fetch_above_units,
  output logic     [5:0]                 fetch_left_units,
  output logic                           fetch_corner,
  output logic                           fetch_left_staged,
  output logic                           fetch_above_staged,
  output logic                           fetch_ctu_start,
  input  logic                           fetch_done,
  output logic                           reference_load,

  // Issue register
  output logic                           issue_valid,
  output segment_t                       issue_segment,

  // Job context for reconstruction
  output logic     [10:0]                job_x,
  output logic     [10:0]                job_y,
  output logic                           job_stage_right,
  output logic                           job_stage_bottom,
  output logic                           job_picture_first,
  input  logic                           output_release,
  input  logic                           writeback_idle,
  output logic                           loop_hold,

  // Events
  output logic                           illegal_field,
  output logic                           reserved_kind,
  output logic                           picture_active,
  output logic                           aligning
);

  localparam int QUEUE_DEPTH    = 8;
  localparam int LANE_BITS      = $clog2(LANES);
  localparam int POSITION_BITS  = 12 - LANE_BITS;
  localparam int TILE_BITS      = 6 - LANE_BITS;
  localparam int TILE_CREDIT    = $clog2(OUTPUT_TILES + 1);

  typedef struct packed {
    logic [10:0] x;
    logic [10:0] y;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic [6:0]  mode;
    logic        by_columns;
    logic        ipf;
    logic [5:0]  above_units;
    logic [5:0]  left_units;
    logic        corner;
    logic        left_available;
    logic        above_available;
    logic        left_staged;
    logic        above_staged;
    logic        stage_right;
    logic        stage_bottom;
    logic        first_of_cu;
    logic        last_of_cu;
    logic        ctu_start;
    logic        picture_first;
  } entry_t;

  typedef enum logic [2:0] {
    DECODE_IDLE,
    DECODE_FIELDS,
    DECODE_ALLOC,
    DECODE_SELECT,
    DECODE_JOB,
    DECODE_MARK
  } decode_state_t;

  // ===========================================================================
  // Descriptor decode
  // ===========================================================================

  decode_state_t   decode_state;
  logic [61:0]     descriptor;
  logic [1:0]      kind;

  // Picture
  logic [10:0]     picture_width;
  logic [10:0]     picture_height;
  logic            first_pending;
  // Waiting for a picture start; STATUS.ALIGNING is raised only once the
  // wait has dropped a descriptor or abandoned a picture, so it reads 0
  // after a reset.
  logic            align_state;
  logic            discarded;
  assign aligning = align_state & discarded;
  logic            ctu_open;
  logic [5:0]      ctu_x;
  logic [5:0]      ctu_y;

  // CU after the field checks
  logic [10:0]     cu_x;
  logic [10:0]     cu_y;
  logic [2:0]      cu_log2_width;
  logic [2:0]      cu_log2_height;
  logic [2:0]      cu_split;
  logic            cu_ipf;
  logic [3:0][6:0] cu_mode;
  logic            cu_new_ctu;
  logic            cu_first;
  logic [1:0]      job_index;
  logic            four_jobs;
  logic            horizontal;
  logic            vertical;

  // Fields of the latched descriptor
  logic [10:0]     field_width;
  logic [10:0]     field_height;
  logic [2:0]      field_log2_width;
  logic [2:0]      field_log2_height;
  logic [2:0]      field_split;
  logic [3:0][6:0] field_mode;
  logic [2:0]      legal_log2_width;
  logic [2:0]      legal_log2_height;
  logic [2:0]      legal_split;
  logic [3:0][6:0] legal_mode;
  logic            legal_ipf;
  logic            replaced;

  // Job under decode
  logic [10:0]     unit_x;
  logic [10:0]     unit_y;
  logic [2:0]      unit_log2_width;
  logic [2:0]      unit_log2_height;
  logic [4:0]      unit_width;
  logic [4:0]      unit_height;
  logic [6:0]      unit_mode;
  logic [4:0]      job_row;
  logic [4:0]      job_column;

  // Availability map of the CTU, one bit per 4x4 unit, row by row
  logic [31:0][31:0] coded;
  logic [31:0]     map_row;
  logic [31:0]     map_column;
  entry_t          decoded;

  // Job queue
  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0]      queue_head;
  logic [2:0]      queue_tail;
  logic [3:0]      queue_count;
  logic            queue_push;
  logic            queue_pop;
  entry_t          head;

  assign kind              = descriptor[61:60];
  assign field_width       = descriptor[10:0];
  assign field_height      = descriptor[21:11];
  assign field_log2_width  = descriptor[24:22];
  assign field_log2_height = descriptor[27:25];
  assign field_split       = descriptor[30:28];
  assign field_mode[0]     = descriptor[38:32];
  assign field_mode[1]     = descriptor[45:39];
  assign field_mode[2]     = descriptor[52:46];
  assign field_mode[3]     = descriptor[59:53];

  // The descriptor is taken only when the queue can hold all four jobs.
  assign desc_ready = (decode_state == DECODE_IDLE) && (queue_count <= 4'(QUEUE_DEPTH - 4));

  // ---------------------------------------------------------------------------
  // Field checks
  // ---------------------------------------------------------------------------

  always_comb begin
    logic [6:0] width;
    logic [6:0] height;
    logic       split_legal;
    logic [2:0] parts;

    legal_log2_width  = (field_log2_width > 3'd4) ? 3'd4 : field_log2_width;
    legal_log2_height = (field_log2_height > 3'd4) ? 3'd4 : field_log2_height;
    width             = 7'd4 << legal_log2_width;
    height            = 7'd4 << legal_log2_height;

    case (field_split)
      3'd0:                   split_legal = 1'b1;
      3'd1, 3'd3, 3'd4:       split_legal = (height >= 7'd16) && ({2'b00, width} < {height, 2'b00});
      3'd2, 3'd5, 3'd6:       split_legal = (width >= 7'd16) && ({2'b00, height} < {width, 2'b00});
      default:                split_legal = 1'b0;
    endcase
    legal_split = split_legal ? field_split : 3'd0;
    legal_ipf   = descriptor[31] && (legal_split == 3'd0);

    case (legal_split)
      3'd0:       parts = 3'd1;
      3'd1, 3'd2: parts = 3'd4;
      default:    parts = 3'd2;
    endcase

    replaced = (field_log2_width > 3'd4) || (field_log2_height > 3'd4) || !split_legal
            || (descriptor[31] && legal_split != 3'd0);
    for (int part = 0; part < 4; part++) begin
      if (3'(part) < parts && field_mode[part] > 7'd32) begin
        legal_mode[part] = 7'd0;
        replaced         = 1'b1;
      end else begin
        legal_mode[part] = field_mode[part];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Job geometry and mode
  // ---------------------------------------------------------------------------

  assign four_jobs  = (cu_split != 3'd0);
  assign horizontal = (cu_split == 3'd1) || (cu_split == 3'd3) || (cu_split == 3'd4);
  assign vertical   = (cu_split == 3'd2) || (cu_split == 3'd5) || (cu_split == 3'd6);

  // The job's unit within the CTU is kept in job_row and job_column, which
  // DECODE_ALLOC loads with the CU's and each DECODE_JOB steps by a quarter.
  // The availability below then starts from flip-flops and not from an adder.
  always_ff @(posedge clk) begin
    if (decode_state == DECODE_ALLOC) begin
      job_row    <= cu_y[4:0];
      job_column <= cu_x[4:0];
    end else if (decode_state == DECODE_JOB) begin
      job_row    <= job_row + (horizontal ? 5'((7'd1 << cu_log2_height) >> 4) : 5'd0);
      job_column <= job_column + (vertical ? 5'((7'd1 << cu_log2_width) >> 4) : 5'd0);
    end
  end

  always_comb begin
    unit_x           = {cu_x[10:5], job_column};
    unit_y           = {cu_y[10:5], job_row};
    unit_log2_width  = vertical ? cu_log2_width - 3'd2 : cu_log2_width;
    unit_log2_height = horizontal ? cu_log2_height - 3'd2 : cu_log2_height;

    unit_width  = 5'((7'd1 << unit_log2_width) >> 2);
    unit_height = 5'((7'd1 << unit_log2_height) >> 2);

    case (cu_split)
      3'd1, 3'd2: unit_mode = cu_mode[job_index];
      3'd3, 3'd5: unit_mode = (job_index == 2'd0) ? cu_mode[0] : cu_mode[1];
      3'd4, 3'd6: unit_mode = (job_index == 2'd3) ? cu_mode[1] : cu_mode[0];
      default:    unit_mode = cu_mode[0];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Availability of the job under decode
  // ---------------------------------------------------------------------------

  // The map holds the CTU of the CU. Units in CTU rows above are coded, units
  // of CTUs to the left in the same CTU row are coded, and the rest are not.
  // The CU itself is marked only after its last job, which its own jobs never
  // read outside the edges they take from the staging array.
  logic [4:0]  map_read_row;
  logic [4:0]  map_read_column;
  logic [31:0] row_bits;
  logic [31:0] column_bits;

  assign map_read_row    = 5'(job_row - 5'd1);
  assign map_read_column = 5'(job_column - 5'd1);
  assign row_bits        = coded[map_read_row];

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      column_bits[r] = coded[r][map_read_column];
    end
  end

  always_ff @(posedge clk) begin
    if (decode_state == DECODE_SELECT) begin
      map_row    <= row_bits;
      map_column <= column_bits;
    end
  end

  // Length of the run of ones from bit 0. A prefix AND in four levels marks
  // the run, and each bit of the count is an OR of the run's possible ends,
  // in place of a chain of sixteen conditional increments.
  function automatic logic [4:0] leading_ones(input logic [15:0] bits);
    logic [15:0] run;
    logic [31:0] padded;
    logic [4:0]  count;

    run = bits;
    for (int step = 1; step < 16; step = step * 2) begin
      for (int k = 15; k >= step; k--) begin
        run[k] = run[k] & run[k - step];
      end
    end

    padded = 32'(run);
    count  = '0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int k = (1 << bit_index) - 1; k < 16; k = k + (2 << bit_index)) begin
        if (padded[k] && !padded[k + (1 << bit_index)]) begin
          count[bit_index] = 1'b1;
        end
      end
    end
    return count;
  endfunction

  always_comb begin
    logic        above;
    logic        left;
    logic        corner;
    logic        map_above;
    logic        map_left;
    logic        map_corner;
    logic        top_of_ctu;
    logic        left_of_ctu;
    logic [5:0]  right_start;
    logic [5:0]  down_start;
    logic [31:0] right_bits;
    logic [31:0] down_bits;
    logic [15:0] right_coded;
    logic [15:0] down_coded;
    logic [4:0]  right_run;
    logic [4:0]  down_run;
    logic [11:0] right_room;
    logic [11:0] down_room;

    top_of_ctu  = (unit_y[4:0] == 5'd0);
    left_of_ctu = (unit_x[4:0] == 5'd0);

    // The job's own units are taken from the row above and the column left
    // of it, which DECODE_SELECT registered for the same job.
    map_above  = map_row[job_column];
    map_left   = map_column[job_row];
    map_corner = map_row[map_read_column];

    // Above and above-right
    above       = (unit_y != 11'd0) && (top_of_ctu || map_above);
    right_start = 6'(unit_x[4:0]) + 6'(unit_width);
    right_bits  = map_row >> right_start[4:0];
    right_room  = 12'(picture_width) - 12'(unit_x) - 12'(unit_width);
    for (int k = 0; k < 16; k++) begin
      logic unit_coded;
      if (top_of_ctu) begin
        unit_coded = (12'(k) < right_room);
      end else begin
        unit_coded = !right_start[5] && right_bits[k] && (6'(k) < 6'd32 - right_start);
      end
      right_coded[k] = 5'(k) < unit_width && unit_coded;
    end
    right_run = leading_ones(right_coded);

    // Left and below-left
    left       = (unit_x != 11'd0) && (left_of_ctu || map_left);
    down_start = 6'(unit_y[4:0]) + 6'(unit_height);
    down_bits  = map_column >> down_start[4:0];
    down_room  = 12'(picture_height) - 12'(unit_y) - 12'(unit_height);
    for (int k = 0; k < 16; k++) begin
      logic unit_coded;
      if (left_of_ctu) begin
        unit_coded = (12'(k) < down_room) && (6'(k) < 6'd32 - down_start);
      end else begin
        unit_coded = !down_start[5] && down_bits[k] && (6'(k) < 6'd32 - down_start);
      end
      down_coded[k] = 5'(k) < unit_height && unit_coded;
    end
    down_run = leading_ones(down_coded);

    corner = (unit_x != 11'd0) && (unit_y != 11'd0) && (top_of_ctu || left_of_ctu || map_corner);

    decoded.x               = unit_x;
    decoded.y               = unit_y;
    decoded.log2_width      = unit_log2_width;
    decoded.log2_height     = unit_log2_height;
    decoded.mode            = unit_mode;
    decoded.by_columns      = (unit_mode >= 7'd13 && unit_mode <= 7'd17) || (unit_mode >= 7'd24);
    decoded.ipf             = cu_ipf;
    decoded.above_units     = above ? 6'(unit_width) + 6'(right_run) : 6'd0;
    decoded.left_units      = left ? 6'(unit_height) + 6'(down_run) : 6'd0;
    decoded.corner          = corner;
    decoded.left_staged     = vertical && job_index != 2'd0;
    decoded.above_staged    = horizontal && job_index != 2'd0;
    decoded.left_available  = left || decoded.left_staged;
    decoded.above_available = above || decoded.above_staged;
    decoded.stage_right     = vertical && job_index != 2'd3;
    decoded.stage_bottom    = horizontal && job_index != 2'd3;
    decoded.first_of_cu     = (job_index == 2'd0);
    decoded.last_of_cu      = !four_jobs || job_index == 2'd3;
    decoded.ctu_start       = cu_new_ctu && job_index == 2'd0;
    decoded.picture_first   = cu_first && job_index == 2'd0;
  end

  // ---------------------------------------------------------------------------
  // Decode sequence
  // ---------------------------------------------------------------------------

  assign queue_push = (decode_state == DECODE_JOB);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_state   <= DECODE_IDLE;
      descriptor     <= '0;
      picture_width  <= 11'd1920;
      picture_height <= 11'd2047;
      first_pending  <= 1'b0;
      ctu_open       <= 1'b0;
      ctu_x          <= '0;
      ctu_y          <= '0;
      cu_x           <= '0;
      cu_y           <= '0;
      cu_log2_width  <= '0;
      cu_log2_height <= '0;
      cu_split       <= '0;
      cu_ipf         <= 1'b0;
      cu_mode        <= '0;
      cu_new_ctu     <= 1'b0;
      cu_first       <= 1'b0;
      job_index      <= '0;
      align_state    <= 1'b1;
      discarded      <= 1'b0;
      picture_active <= 1'b0;
      illegal_field  <= 1'b0;
      reserved_kind  <= 1'b0;
      alloc_valid    <= 1'b0;
      alloc          <= '0;
    end else begin
      illegal_field <= 1'b0;
      reserved_kind <= 1'b0;

      case (decode_state)
        DECODE_IDLE: begin
          if (desc_valid && desc_ready) begin
            descriptor   <= {desc_data[63:62], desc_data[59:0]};
            decode_state <= DECODE_FIELDS;
          end
        end

        DECODE_FIELDS: begin
          decode_state <= DECODE_IDLE;
          if (kind == 2'd0) begin
            picture_width  <= (field_width == 11'd0 || field_width > 11'd1920) ? 11'd1920 : field_width;
            picture_height <= (field_height == 11'd0) ? 11'd2047 : field_height;
            illegal_field  <= (field_width == 11'd0 || field_width > 11'd1920 || field_height == 11'd0);
            picture_active <= 1'b1;
            align_state    <= 1'b0;
            discarded      <= 1'b0;
            first_pending  <= 1'b1;
            ctu_open       <= 1'b0;
            alloc_valid    <= 1'b1;
            alloc          <= '0;
            alloc.picture_start <= 1'b1;
            alloc.picture       <= descriptor[25:22];
            decode_state   <= DECODE_ALLOC;
          end else if (kind == 2'd1 && !align_state) begin
            cu_x           <= descriptor[10:0];
            cu_y           <= descriptor[21:11];
            cu_log2_width  <= legal_log2_width + 3'd2;
            cu_log2_height <= legal_log2_height + 3'd2;
            cu_split       <= legal_split;
            cu_ipf         <= legal_ipf;
            cu_mode        <= legal_mode;
            illegal_field  <= replaced;
            cu_new_ctu     <= !ctu_open || ctu_x != descriptor[10:5] || ctu_y != descriptor[21:16];
            cu_first       <= first_pending;
            job_index      <= '0;
            alloc_valid    <= 1'b1;
            alloc          <= '0;
            alloc.log2_width  <= legal_log2_width + 3'd2;
            alloc.log2_height <= legal_log2_height + 3'd2;
            alloc.split       <= legal_split;
            for (int part = 0; part < 4; part++) begin
              logic [6:0] mode;
              case (legal_split)
                3'd1, 3'd2: mode = legal_mode[part];
                3'd3, 3'd5: mode = (part == 0) ? legal_mode[0] : legal_mode[1];
                3'd4, 3'd6: mode = (part == 3) ? legal_mode[1] : legal_mode[0];
                default:    mode = legal_mode[0];
              endcase
              alloc.by_columns[part] <= (part == 0 || legal_split != 3'd0)
                                     && ((mode >= 7'd13 && mode <= 7'd17) || mode >= 7'd24);
            end
            decode_state   <= DECODE_ALLOC;
          end else if (kind == 2'd1) begin
            discarded     <= 1'b1;
          end else if (kind[1]) begin
            reserved_kind <= 1'b1;
          end
        end

        // A CU's entry is taken with its last residual beat, so its jobs are
        // queued only when its residuals are complete and an abandon never
        // reaches a queued job.
        DECODE_ALLOC: begin
          if (alloc_ready) begin
            alloc_valid <= 1'b0;
            if (alloc.picture_start) begin
              decode_state <= DECODE_IDLE;
            end else begin
              decode_state  <= DECODE_SELECT;
              first_pending <= 1'b0;
              ctu_open      <= 1'b1;
              ctu_x         <= cu_x[10:5];
              ctu_y         <= cu_y[10:5];
            end
          end
        end

        DECODE_SELECT: begin
          decode_state <= DECODE_JOB;
        end

        DECODE_JOB: begin
          job_index <= job_index + 2'd1;
          if (!four_jobs || job_index == 2'd3) begin
            decode_state <= DECODE_MARK;
          end else begin
            decode_state <= DECODE_SELECT;
          end
        end

        DECODE_MARK: begin
          decode_state <= DECODE_IDLE;
        end

        default: begin
          decode_state <= DECODE_IDLE;
        end
      endcase

      // Realignment
      if (abandon && decode_state == DECODE_ALLOC) begin
        decode_state <= DECODE_IDLE;
        alloc_valid  <= 1'b0;
      end
      if (skip_picture || abandon) begin
        align_state    <= 1'b1;
        discarded      <= 1'b1;
        picture_active <= 1'b0;
      end
    end
  end

  // The map is cleared when the first CU of a CTU is taken and marked when
  // the CU's last job has been queued. The CU's rows and columns are decoded
  // once, and each row is clocked only when it is cleared or marked.
  logic        map_clear;
  logic        map_keep;
  logic [31:0] mark_rows;
  logic [31:0] mark_columns;

  assign map_clear = decode_state == DECODE_ALLOC && alloc_ready && !alloc.picture_start && cu_new_ctu;
  assign map_keep  = reset_n && !map_clear;

  always_comb begin
    logic [5:0] row_end;
    logic [5:0] column_end;

    row_end    = 6'(cu_y[4:0]) + 6'((7'd1 << cu_log2_height) >> 2);
    column_end = 6'(cu_x[4:0]) + 6'((7'd1 << cu_log2_width) >> 2);
    for (int k = 0; k < 32; k++) begin
      mark_rows[k]    = 5'(k) >= cu_y[4:0] && 6'(k) < row_end;
      mark_columns[k] = 5'(k) >= cu_x[4:0] && 6'(k) < column_end;
    end
  end

  for (genvar r = 0; r < 32; r++) begin : g_map_row
    logic        map_clk;
    logic [31:0] stored;

    irec_clock_gate u_gate (
      .clk         (clk),
      .enable      (!map_keep || decode_state == DECODE_MARK && mark_rows[r]),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      stored <= {32{map_keep}} & (stored | mark_columns);
    end

    assign coded[r] = stored;
  end

  // ===========================================================================
  // Job queue
  // ===========================================================================

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic   entry_clk;
    entry_t stored;

    irec_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= decoded;
    end

    assign queue[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  assign head = queue[queue_head];

  // ===========================================================================
  // Reference requests and segment issue
  // ===========================================================================

  logic            head_valid;
  logic            head_staged;
  logic            fetch_sent;
  logic            fetch_complete;
  logic            current_active;
  job_t            head_job;
  job_t            current;
  logic [POSITION_BITS-1:0] current_segment;
  logic [POSITION_BITS-1:0] current_last;
  logic [6:0]      flight;
  logic [6:0]      flight_last;
  logic            previous_reached;
  logic [TILE_CREDIT-1:0] tiles_free;
  logic [2:0]      residual_flight;
  logic            start_ready;
  logic            start_job;
  logic            issue_now;
  logic            room;
  logic            pipeline_empty;
  logic [5:0]      line;
  logic [SEGMENT_BITS-1:0] segment;

  assign head_valid  = (queue_count != 4'd0);

  assign head_job.mode            = head.mode;
  assign head_job.log2_width      = head.log2_width;
  assign head_job.log2_height     = head.log2_height;
  assign head_job.by_columns      = head.by_columns;
  assign head_job.ipf             = head.ipf;
  assign head_job.left_available  = head.left_available;
  assign head_job.above_available = head.above_available;
  assign head_job.first_of_cu     = head.first_of_cu;
  assign head_job.last_of_cu      = head.last_of_cu;
  assign head_staged = head.left_staged || head.above_staged;

  // A job that starts a CU fetches straight into the reference file, so it
  // waits until the job before has left the issue register and every edge of
  // the CU before has been written back. A later job of a CU fetches into the
  // next-job buffer while the job before it runs.
  assign pipeline_empty = !issue_valid && (flight == '0) && writeback_idle;

  assign fetch_valid = head_valid && !fetch_sent && fetch_ready && (head_staged || (!current_active && pipeline_empty));

  assign fetch_x            = head.x;
  assign fetch_y            = head.y;
  assign fetch_log2_width   = head.log2_width;
  assign fetch_log2_height  = head.log2_height;
  assign fetch_by_columns   = head.by_columns;
  assign fetch_above_units  = head.above_units;
  assign fetch_left_units   = head.left_units;
  assign fetch_corner       = head.corner;
  assign fetch_left_staged  = head.left_staged;
  assign fetch_above_staged = head.above_staged;
  assign fetch_ctu_start    = head.ctu_start;

  // Flight: bit k set when stage P(k+1) holds a segment, bit 6 is R.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight      <= '0;
      flight_last <= '0;
    end else begin
      flight      <= {flight[5:0], issue_valid};
      flight_last <= {flight_last[5:0], issue_valid && issue_segment.last_of_job};
    end
  end

  always_comb begin
    residual_flight = 3'(issue_valid);
    for (int k = 0; k < 6; k++) begin
      residual_flight = residual_flight + 3'(flight[k]);
    end
  end

  // The next job of a CU starts in the cycle in which R holds the last
  // segment of the job before, or later, because the edge copy into the
  // reference file takes the staged edges from R in that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_reached <= 1'b0;
    end else if (start_job) begin
      previous_reached <= 1'b0;
    end else if (flight_last[6]) begin
      previous_reached <= 1'b1;
    end
  end

  assign start_ready = head_valid && !current_active && fetch_complete
                    && (!head_staged || previous_reached || flight_last[6]);

  // Issue needs a residual segment for every segment in flight before R, and
  // a free output tile at the first segment of every 64 samples of a job.
  always_comb begin
    logic [POSITION_BITS-1:0] position;
    position = start_ready ? '0 : current_segment;
    room     = (rline_level > 5'(residual_flight))
            && (position[TILE_BITS-1:0] != '0 || tiles_free != '0);
  end

  assign start_job      = start_ready && room;
  assign issue_now      = start_job || (current_active && room);
  assign reference_load = start_job && head_staged;
  assign queue_pop      = start_job;
  assign loop_hold      = (start_ready || current_active) && !room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_sent     <= 1'b0;
      fetch_complete <= 1'b0;
    end else begin
      if (start_job) begin
        fetch_sent     <= 1'b0;
        fetch_complete <= 1'b0;
      end else begin
        if (fetch_valid) begin
          fetch_sent <= 1'b1;
        end
        if (fetch_done && fetch_sent) begin
          fetch_complete <= 1'b1;
        end
      end
    end
  end

  // Output tiles, taken by a job at every 64 samples and returned by
  // reconstruction
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tiles_free <= TILE_CREDIT'(OUTPUT_TILES);
    end else begin
      tiles_free <= tiles_free - TILE_CREDIT'(issue_now && (start_job || current_segment[TILE_BITS-1:0] == '0))
                               + TILE_CREDIT'(output_release);
    end
  end

  // ---------------------------------------------------------------------------
  // Current job and its segment order
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_active    <= 1'b0;
      current           <= '0;
      current_segment   <= '0;
      current_last      <= '0;
      job_x             <= '0;
      job_y             <= '0;
      job_stage_right   <= 1'b0;
      job_stage_bottom  <= 1'b0;
      job_picture_first <= 1'b0;
    end else if (start_job) begin
      current           <= head_job;
      current_segment   <= POSITION_BITS'(1);
      current_last      <= POSITION_BITS'((13'd1 << (4'(head.log2_width) + 4'(head.log2_height) - 4'(LANE_BITS))) - 13'd1);
      current_active    <= 1'b1;
      job_x             <= head.x;
      job_y             <= head.y;
      job_stage_right   <= head.stage_right;
      job_stage_bottom  <= head.stage_bottom;
      job_picture_first <= head.picture_first;
    end else if (current_active && room) begin
      current_segment <= current_segment + POSITION_BITS'(1);
      if (current_segment == current_last) begin
        current_active <= 1'b0;
      end
    end
  end

  // Rows: line by line, segments left to right. Columns: groups of eight
  // lines (four when the job is 4 wide), then segments down, then the lines
  // of the group. With 8 lanes, lines of four go in pairs.
  always_comb begin
    job_t                     job;
    logic [POSITION_BITS-1:0] position;
    logic [POSITION_BITS-1:0] mask;
    logic [2:0]               log2_length;
    logic [2:0]               shift;

    job         = start_job ? head_job : current;
    position    = start_job ? '0 : current_segment;
    log2_length = job.by_columns ? job.log2_height : job.log2_width;
    shift       = log2_length - 3'(LANE_BITS);
    mask        = (POSITION_BITS'(1) << shift) - POSITION_BITS'(1);

    if (LANES == 8 && log2_length == 3'd2) begin
      line    = 6'({position[4:0], 1'b0});
      segment = '0;
    end else if (!job.by_columns) begin
      line    = 6'(position >> shift);
      segment = SEGMENT_BITS'(position & mask);
    end else if (job.log2_width == 3'd2) begin
      line    = {4'b0000, position[1:0]};
      segment = SEGMENT_BITS'(position >> 2);
    end else begin
      line    = {3'(position >> (4'd3 + 4'(shift))), position[2:0]};
      segment = SEGMENT_BITS'((position >> 3) & mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid   <= 1'b0;
      issue_segment <= '0;
    end else begin
      issue_valid <= issue_now;
      if (issue_now) begin
        issue_segment.job                 <= start_job ? head_job : current;
        issue_segment.line                <= line;
        issue_segment.segment             <= segment;
        issue_segment.last_of_job         <= !start_job && (current_segment == current_last);
      end
    end
  end

endmodule
