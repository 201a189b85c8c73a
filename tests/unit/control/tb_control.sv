// =============================================================================
// tb_control.sv       Loop testbench of the control and reference units
// =============================================================================

`timescale 1ns / 1ps

module tb_control;
  import irec_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int MAX_SIZE = 512;

  int seed          = 1;
  int illegal_sent  = 0;
  int reserved_sent = 0;
  int illegal_seen  = 0;
  int reserved_seen = 0;
  int abandon_cu    = -1;
  int ready_percent = 90;
  int stall_percent = 10;
  int pictures      = 2;
  int errors        = 0;
  int beats_checked = 0;

  // ===========================================================================
  // Clock, reset and units
  // ===========================================================================

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #0.5 clk = ~clk;

  logic                desc_valid;
  logic                desc_ready;
  logic [63:0]         desc_data;
  logic                alloc_valid;
  logic                alloc_ready;
  alloc_t              alloc;
  logic [4:0]          rline_level;
  residual_t [LANES-1:0] rline_data;
  logic                rline_pop;
  logic                fetch_valid;
  logic                fetch_ready;
  logic [10:0]         fetch_x;
  logic [10:0]         fetch_y;
  logic [2:0]          fetch_log2_width;
  logic [2:0]          fetch_log2_height;
  logic                fetch_by_columns;
  logic [5:0]          fetch_above_units;
  logic [5:0]          fetch_left_units;
  logic                fetch_corner;
  logic                fetch_left_staged;
  logic                fetch_above_staged;
  logic                fetch_ctu_start;
  logic                fetch_done;
  logic                reference_load;
  logic                issue_valid;
  segment_t            issue_segment;
  logic [10:0]         job_x;
  logic [10:0]         job_y;
  logic                job_stage_right;
  logic                job_stage_bottom;
  logic                job_picture_first;
  logic                output_release;
  logic                writeback_idle;
  logic                loop_hold;
  logic                illegal_field;
  logic                reserved_kind;
  logic                picture_active;
  logic                aligning;
  logic                lb_read_valid;
  logic                lb_read_ready;
  logic [9:0]          lb_read_word;
  logic                lb_data_valid;
  sample_t [35:0]      lb_data;
  logic [6:0]          left_read_row;
  sample_t [15:0]      left_read_data;
  logic                stage_valid;
  logic                stage_first;
  logic [5:0]          stage_index;
  logic [7:0]          stage_mask;
  sample_t [7:0]       stage_data;
  logic [1:0]          corner_valid;
  logic [1:0][6:0]     corner_index;
  sample_t [1:0]       corner_data;
  sample_t [REF_SIZE-1:0] reference_file;
  logic [15:0]         above_sum;
  logic [21:0]         above_moment;
  logic [15:0]         left_sum;
  logic [21:0]         left_moment;
  logic                prediction_valid;
  segment_t            prediction_segment;
  sample_t [LANES-1:0] prediction;
  logic                rec_valid;
  logic                rec_ready;
  logic [95:0]         rec_data;
  logic                left_write_valid;
  logic [6:0]          left_write_row;
  logic [7:0]          left_write_mask;
  sample_t [7:0]       left_write_data;
  logic                lb_write_valid;
  logic                lb_write_ready;
  logic [10:0]         lb_write_x;
  sample_t [7:0]       lb_write_data;
  logic [1:0]          lb_write_mask;
  logic                abandon = 1'b0;
  logic                turnaround_valid;
  logic [7:0]          turnaround;

  irec_sequencer u_sequencer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc              (alloc),
    .skip_picture       (abandon),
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
    .aligning           (aligning)
  );

  irec_reference u_reference (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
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
    .above_sum          (above_sum),
    .above_moment       (above_moment),
    .left_sum           (left_sum),
    .left_moment        (left_moment)
  );

  irec_left_column u_left_column (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .write_valid        (left_write_valid),
    .write_row          (left_write_row),
    .write_mask         (left_write_mask),
    .write_data         (left_write_data),
    .read_row           (left_read_row),
    .read_data          (left_read_data)
  );

  irec_reconstruct u_reconstruct (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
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
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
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
  // Test pictures and the golden model
  // ===========================================================================

  typedef struct {
    int x;
    int y;
    int log2_width;
    int log2_height;
    int split;
    int ipf;
    int mode[4];
    int picture;
    int job_first;
    int job_count;
  } cu_t;

  typedef struct {
    int x;
    int y;
    int width;
    int height;
    int mode;
    int by_columns;
    int cu;
  } job_t;

  cu_t    cus[$];
  job_t   jobs[$];
  int     residual_of[$];
  int     residual_base[$];
  longint descriptors[$];

  int picture_width[2];
  int picture_height[2];
  int golden[2][MAX_SIZE][MAX_SIZE];
  int job_width_at[2][MAX_SIZE][MAX_SIZE];
  int coded[MAX_SIZE / 4][MAX_SIZE / 4];
  int expected_file[$][REF_SIZE];

  function automatic int by_columns_of(int mode);
    return (mode >= 13 && mode <= 17) || mode >= 24;
  endfunction

  function automatic int split_legal(int split, int width, int height);
    if (split == 0) return 1;
    if (width > 64 || height > 64) return 0;
    if (split == 1 || split == 3 || split == 4) return height >= 16 && width < 4 * height;
    return width >= 16 && height < 4 * width;
  endfunction

  // Fake prediction in the orientation of the job: upper side entry p + l,
  // lower side entry l + p, clamped to their sides, and the corner.
  // Lower side sample that the stand-in prediction reads, within the side and
  // within the file's REF_LOWER entries
  function automatic int lower_index(int index, int line_count);
    if (index > 2 * line_count - 1) index = 2 * line_count - 1;
    if (index > REF_LOWER - 1) index = REF_LOWER - 1;
    return index;
  endfunction

  function automatic int fake_predict(int upper, int lower, int corner, int mode);
    return ((upper + lower + 2 * corner + 2) >> 2) ^ (mode & 7);
  endfunction

  function automatic int unit_coded(int picture, int ux, int uy);
    if (ux < 0 || uy < 0) return 0;
    if (ux * 4 >= picture_width[picture] || uy * 4 >= picture_height[picture]) return 0;
    return coded[uy][ux];
  endfunction

  task automatic golden_job(int picture, int index);
    job_t job;
    int   above[128];
    int   left[128];
    int   corner;
    int   above_ok;
    int   left_ok;
    int   count;
    int   line_length;
    int   line_count;

    job      = jobs[index];
    above_ok = unit_coded(picture, job.x / 4, job.y / 4 - 1);
    left_ok  = unit_coded(picture, job.x / 4 - 1, job.y / 4);

    for (int i = 0; i < 128; i++) begin
      above[i] = 512;
      left[i]  = 512;
    end
    if (above_ok) begin
      count = job.width;
      for (int k = 0; k < job.width / 4; k++) begin
        if (!unit_coded(picture, (job.x + job.width) / 4 + k, job.y / 4 - 1)) break;
        count += 4;
      end
      for (int i = 0; i < 2 * job.width; i++) begin
        above[i] = (i < count) ? golden[picture][job.y - 1][job.x + i] : above[count - 1];
      end
    end
    if (left_ok) begin
      count = job.height;
      for (int k = 0; k < job.height / 4; k++) begin
        if (!unit_coded(picture, job.x / 4 - 1, (job.y + job.height) / 4 + k)) break;
        count += 4;
      end
      for (int i = 0; i < 2 * job.height; i++) begin
        left[i] = (i < count) ? golden[picture][job.y + i][job.x - 1] : left[count - 1];
      end
    end
    if (unit_coded(picture, job.x / 4 - 1, job.y / 4 - 1)) corner = golden[picture][job.y - 1][job.x - 1];
    else if (above_ok) corner = above[0];
    else if (left_ok) corner = left[0];
    else corner = 512;

    line_length = job.by_columns ? job.height : job.width;
    line_count  = job.by_columns ? job.width : job.height;
    begin
      int file[REF_SIZE];
      for (int e = 0; e < REF_SIZE; e++) file[e] = -1;
      file[REF_CORNER] = corner;
      for (int i = 0; i < 2 * line_length; i++) file[REF_CORNER + 1 + i] = job.by_columns ? left[i] : above[i];
      for (int i = 0; i < 2 * line_count && i < REF_LOWER; i++) file[REF_CORNER - 1 - i] = job.by_columns ? above[i] : left[i];
      expected_file.push_back(file);
    end
    for (int y = 0; y < job.height; y++) begin
      for (int x = 0; x < job.width; x++) begin
        int p;
        int l;
        int upper;
        int lower;
        int value;
        p = job.by_columns ? y : x;
        l = job.by_columns ? x : y;
        upper = job.by_columns ? left[(p + l < 2 * line_length) ? p + l : 2 * line_length - 1]
                               : above[(p + l < 2 * line_length) ? p + l : 2 * line_length - 1];
        lower = job.by_columns ? above[lower_index(l + p, line_count)] : left[lower_index(l + p, line_count)];
        value = fake_predict(upper, lower, corner, job.mode) + residual_of[residual_base[index] + y * job.width + x];
        if (value < 0) value = 0;
        if (value > 1023) value = 1023;
        golden[picture][job.y + y][job.x + x] = value;
        job_width_at[picture][job.y + y][job.x + x] = job.width;
      end
    end
    for (int uy = job.y / 4; uy < (job.y + job.height) / 4; uy++) begin
      for (int ux = job.x / 4; ux < (job.x + job.width) / 4; ux++) begin
        coded[uy][ux] = 1;
      end
    end
  endtask

  task automatic add_cu(int picture, int x, int y, int width, int height);
    cu_t    cu;
    longint word;
    int     job_count;
    int     wrong_split;
    int     part_count;
    int     illegal_kind;
    int     illegal_part;

    cu.x           = x;
    cu.y           = y;
    cu.log2_width  = $clog2(width);
    cu.log2_height = $clog2(height);
    cu.split       = 0;
    cu.picture     = picture;
    if ($urandom_range(99) < 45) begin
      cu.split = $urandom_range(6, 1);
      if (!split_legal(cu.split, width, height)) cu.split = 0;
    end
    for (int part = 0; part < 4; part++) begin
      case ($urandom_range(3))
        0:       cu.mode[part] = $urandom_range(2);
        1:       cu.mode[part] = $urandom_range(23, 13);
        default: cu.mode[part] = $urandom_range(32, 3);
      endcase
    end
    cu.ipf       = (cu.split == 0) ? $urandom_range(1) : 0;
    part_count   = (cu.split == 0) ? 1 : (cu.split <= 2) ? 4 : 2;

    // Illegal fields are sent as such and reconstructed with their
    // replacements. An illegal mode becomes DC.
    illegal_kind = ($urandom_range(99) < 3) ? $urandom_range(3) : -1;
    illegal_part = $urandom_range(part_count - 1);
    if (illegal_kind == 0) cu.mode[illegal_part] = 0;
    job_count    = (cu.split == 0) ? 1 : 4;
    cu.job_first = jobs.size();
    cu.job_count = job_count;

    for (int j = 0; j < job_count; j++) begin
      job_t job;
      int   part;
      job.x      = x;
      job.y      = y;
      job.width  = width;
      job.height = height;
      case (cu.split)
        1, 3, 4: begin job.y = y + j * height / 4; job.height = height / 4; end
        2, 5, 6: begin job.x = x + j * width / 4;  job.width = width / 4;   end
        default: ;
      endcase
      case (cu.split)
        0:       part = 0;
        1, 2:    part = j;
        3, 5:    part = (j == 0) ? 0 : 1;
        default: part = (j == 3) ? 1 : 0;
      endcase
      job.mode       = cu.mode[part];
      job.by_columns = by_columns_of(job.mode);
      job.cu         = cus.size();
      residual_base.push_back(residual_of.size());
      for (int k = 0; k < job.width * job.height; k++) begin
        if ($urandom_range(9) == 0) residual_of.push_back($signed($urandom_range(2047)) - 1024);
        else residual_of.push_back($signed($urandom_range(64)) - 32);
      end
      jobs.push_back(job);
      golden_job(picture, jobs.size() - 1);
    end

    word = 64'd1 << 62;
    word |= longint'(x / 4);
    word |= longint'(y / 4) << 11;
    word |= longint'(cu.log2_width - 2) << 22;
    word |= longint'(cu.log2_height - 2) << 25;
    word |= longint'(cu.split) << 28;
    word |= longint'(cu.ipf) << 31;
    for (int part = 0; part < 4; part++) word |= longint'(cu.mode[part]) << (32 + 7 * part);

    if (illegal_kind >= 0) begin
      case (illegal_kind)
        0: begin
          word |= longint'($urandom_range(127, 33)) << (32 + 7 * illegal_part);
          illegal_sent++;
        end
        1: begin
          wrong_split = $urandom_range(7, 1);
          if (cu.split == 0 && !split_legal(wrong_split, width, height)) begin
            word &= ~(longint'(7) << 28);
            word |= longint'(wrong_split) << 28;
            illegal_sent++;
          end
        end
        2: begin
          if (cu.split != 0) begin
            word |= longint'(1) << 31;
            illegal_sent++;
          end
        end
        default: begin
          if (width == 64) begin
            word &= ~(longint'(7) << 22);
            word |= longint'($urandom_range(7, 5)) << 22;
            illegal_sent++;
          end
        end
      endcase
    end
    if ($urandom_range(99) < 2) begin
      descriptors.push_back((longint'($urandom_range(3, 2)) << 62) | longint'($urandom()));
      reserved_sent++;
    end
    descriptors.push_back(word);
    cus.push_back(cu);
  endtask

  // Random quad, binary and extended quad splits down to CUs of at most 64.
  task automatic partition(int picture, int x, int y, int width, int height);
    int choice;
    if (x >= picture_width[picture] || y >= picture_height[picture]) return;
    if (x + width > picture_width[picture] || y + height > picture_height[picture]
        || width > 64 || height > 64) begin
      if (width > height || (width == height && x + width > picture_width[picture] && width > 4)) choice = 2;
      else if (height > width || (y + height > picture_height[picture] && height > 4)) choice = 1;
      else choice = 3;
      if (width == height && width > 64) choice = 3;
    end else if (width * height <= 16) begin
      choice = 0;
    end else begin
      choice = $urandom_range(7);
      if (choice > 5) choice = 0;
    end
    if (choice == 1 && height < 8) choice = (width >= 8) ? 2 : 0;
    if (choice == 2 && width < 8) choice = (height >= 8) ? 1 : 0;
    if (choice == 3 && (width < 8 || height < 8)) choice = 0;
    if (choice == 4 && (height < 16 || width < 8)) choice = 0;
    if (choice == 5 && (width < 16 || height < 8)) choice = 0;

    case (choice)
      0: add_cu(picture, x, y, width, height);
      1: begin
        partition(picture, x, y, width, height / 2);
        partition(picture, x, y + height / 2, width, height / 2);
      end
      2: begin
        partition(picture, x, y, width / 2, height);
        partition(picture, x + width / 2, y, width / 2, height);
      end
      3: begin
        partition(picture, x, y, width / 2, height / 2);
        partition(picture, x + width / 2, y, width / 2, height / 2);
        partition(picture, x, y + height / 2, width / 2, height / 2);
        partition(picture, x + width / 2, y + height / 2, width / 2, height / 2);
      end
      4: begin
        partition(picture, x, y, width, height / 4);
        partition(picture, x, y + height / 4, width / 2, height / 2);
        partition(picture, x + width / 2, y + height / 4, width / 2, height / 2);
        partition(picture, x, y + 3 * height / 4, width, height / 4);
      end
      default: begin
        partition(picture, x, y, width / 4, height);
        partition(picture, x + width / 4, y, width / 2, height / 2);
        partition(picture, x + width / 4, y + height / 2, width / 2, height / 2);
        partition(picture, x + 3 * width / 4, y, width / 4, height);
      end
    endcase
  endtask

  task automatic build_picture(int picture, int width, int height);
    longint word;
    picture_width[picture]  = width;
    picture_height[picture] = height;
    for (int uy = 0; uy < MAX_SIZE / 4; uy++) begin
      for (int ux = 0; ux < MAX_SIZE / 4; ux++) begin
        coded[uy][ux] = 0;
      end
    end
    word = longint'(width / 4) | (longint'(height / 4) << 11) | (longint'(picture + 3) << 22);
    descriptors.push_back(word);
    for (int cy = 0; cy < height; cy += 128) begin
      for (int cx = 0; cx < width; cx += 128) begin
        partition(picture, cx, cy, 128, 128);
      end
    end
  endtask

  // ===========================================================================
  // Descriptor source
  // ===========================================================================

  int descriptor_index = 0;

  always @(posedge clk) begin
    if (!reset_n) begin
      desc_valid <= 1'b0;
      desc_data  <= '0;
    end else if (!desc_valid || desc_ready) begin
      if (descriptor_index < descriptors.size() && $urandom_range(99) >= stall_percent) begin
        desc_valid       <= 1'b1;
        desc_data        <= descriptors[descriptor_index];
        descriptor_index <= descriptor_index + 1;
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Residual unit model
  // ===========================================================================

  typedef struct {
    int value[LANES];
  } residual_segment_t;

  residual_segment_t pending[$];
  int alloc_cu    = 0;
  int alloc_delay = 0;

  // Segments of a job in computation order, as position lists. With 8
  // lanes, lines of four go in pairs.
  task automatic job_order(int index, ref int xs[$], ref int ys[$]);
    job_t job;
    job = jobs[index];
    xs.delete();
    ys.delete();
    if (!job.by_columns) begin
      if (LANES == 8 && job.width == 4) begin
        for (int l = 0; l < job.height; l += 2)
          for (int k = 0; k < 8; k++) begin xs.push_back(k % 4); ys.push_back(l + k / 4); end
      end else begin
        for (int l = 0; l < job.height; l++)
          for (int s = 0; s < job.width / LANES; s++)
            for (int k = 0; k < LANES; k++) begin xs.push_back(LANES * s + k); ys.push_back(l); end
      end
    end else begin
      if (LANES == 8 && job.height == 4) begin
        for (int l = 0; l < job.width; l += 2)
          for (int k = 0; k < 8; k++) begin xs.push_back(l + k / 4); ys.push_back(k % 4); end
      end else begin
        int group;
        group = (job.width == 4) ? 4 : 8;
        for (int g = 0; g < job.width / group; g++)
          for (int s = 0; s < job.height / LANES; s++)
            for (int c = 0; c < group; c++)
              for (int k = 0; k < LANES; k++) begin xs.push_back(g * group + c); ys.push_back(LANES * s + k); end
      end
    end
  endtask

  // A marker fault while a CU's residuals arrive abandons it together with
  // the rest of its picture.
  function automatic int first_of_next_picture(int index);
    int next;
    next = index;
    while (next < cus.size() && cus[next].picture == cus[index].picture) next++;
    return next;
  endfunction

  always @(posedge clk) begin
    abandon     <= 1'b0;
    alloc_ready <= 1'b0;
    if (reset_n && alloc_valid && !alloc_ready && !abandon) begin
      if (alloc.picture_start) begin
        alloc_ready <= 1'b1;
      end else if (alloc_delay > 0) begin
        alloc_delay <= alloc_delay - 1;
      end else if (alloc_cu == abandon_cu && !abandon) begin
        abandon  <= 1'b1;
        alloc_cu <= first_of_next_picture(alloc_cu);
      end else begin
        cu_t cu;
        cu = cus[alloc_cu];
        if (alloc.log2_width != 3'(cu.log2_width) || alloc.log2_height != 3'(cu.log2_height)
            || alloc.split != 3'(cu.split)) begin
          $display("ERROR: allocation entry of CU %0d does not match", alloc_cu);
          errors++;
        end
        for (int j = 0; j < cu.job_count; j++) begin
          int xs[$];
          int ys[$];
          if (alloc.by_columns[j] != 1'(jobs[cu.job_first + j].by_columns)) begin
            $display("ERROR: allocation direction of CU %0d job %0d", alloc_cu, j);
            errors++;
          end
          job_order(cu.job_first + j, xs, ys);
          for (int n = 0; n < xs.size() / LANES; n++) begin
            residual_segment_t segment;
            for (int k = 0; k < LANES; k++) begin
              segment.value[k] = residual_of[residual_base[cu.job_first + j]
                                 + ys[LANES * n + k] * jobs[cu.job_first + j].width + xs[LANES * n + k]];
            end
            pending.push_back(segment);
          end
        end
        alloc_ready <= 1'b1;
        alloc_cu    <= alloc_cu + 1;
        alloc_delay <= $urandom_range(12);
      end
    end
  end

  // The FIFO state changes only with nonblocking assignments, so the residual
  // add in the same edge reads the head from before the pop.
  residual_segment_t line_memory[RLINE_DEPTH];
  int line_head  = 0;
  int line_tail  = 0;
  int line_count = 0;

  always @(posedge clk) begin
    logic push;
    push = pending.size() > 0 && line_count < RLINE_DEPTH && $urandom_range(99) >= stall_percent;
    if (!reset_n) begin
      line_head  <= 0;
      line_tail  <= 0;
      line_count <= 0;
    end else begin
      if (rline_pop && line_count == 0) begin
        $display("ERROR: residual line popped from an empty FIFO");
        errors++;
      end
      if (push) begin
        line_memory[line_tail] <= pending.pop_front();
        line_tail              <= (line_tail + 1) % RLINE_DEPTH;
      end
      if (rline_pop) begin
        line_head <= (line_head + 1) % RLINE_DEPTH;
      end
      line_count <= line_count + int'(push) - int'(rline_pop);
    end
  end

  always_comb begin
    rline_level = 5'(line_count);
    for (int k = 0; k < LANES; k++) begin
      rline_data[k] = 16'(line_memory[line_head].value[k]);
    end
  end

  // ===========================================================================
  // Line buffer model
  // ===========================================================================

  int line_buffer[7680 + 36];
  logic          read_pipe_valid[2];
  sample_t [35:0] read_pipe_data[2];

  initial begin
    for (int c = 0; c < 7680 + 36; c++) line_buffer[c] = $urandom_range(1023);
  end

  assign lb_read_ready  = 1'b1;
  assign lb_data_valid  = read_pipe_valid[1];
  assign lb_data        = read_pipe_data[1];

  always @(posedge clk) begin
    lb_write_ready <= ($urandom_range(99) < 70);
    read_pipe_valid[0] <= reset_n && lb_read_valid && lb_read_ready;
    for (int k = 0; k < 36; k++) begin
      read_pipe_data[0][k] <= 10'(line_buffer[12 * lb_read_word + k]);
    end
    read_pipe_valid[1] <= read_pipe_valid[0];
    read_pipe_data[1]  <= read_pipe_data[0];
    if (reset_n && lb_write_valid && lb_write_ready) begin
      for (int k = 0; k < 8; k++) begin
        if (lb_write_mask[k / 4]) line_buffer[4 * lb_write_x + k] = lb_write_data[k];
      end
    end
  end

  // ===========================================================================
  // Prediction pipeline model
  // ===========================================================================

  logic                pipe_valid[6];
  segment_t            pipe_segment[6];
  sample_t [LANES-1:0] pipe_prediction[6];

  always @(posedge clk) begin
    sample_t [LANES-1:0] value;
    segment_t            segment;
    int                  line_length;
    int                  line_count;
    int                  paired;

    segment     = issue_segment;
    line_length = 1 << (segment.job.by_columns ? segment.job.log2_height : segment.job.log2_width);
    line_count  = 1 << (segment.job.by_columns ? segment.job.log2_width : segment.job.log2_height);
    paired      = (LANES == 8 && line_length == 4);
    for (int k = 0; k < LANES; k++) begin
      int l;
      int p;
      int upper;
      int lower;
      l = paired ? segment.line + k / 4 : segment.line;
      p = paired ? k % 4 : LANES * segment.segment + k;
      upper = reference_file[REF_CORNER + 1 + ((p + l < 2 * line_length) ? p + l : 2 * line_length - 1)];
      lower = reference_file[REF_CORNER - 1 - lower_index(l + p, line_count)];
      value[k] = 10'(fake_predict(upper, lower, reference_file[REF_CORNER], segment.job.mode));
    end

    pipe_valid[0]      <= reset_n && issue_valid;
    pipe_segment[0]    <= issue_segment;
    pipe_prediction[0] <= value;
    for (int s = 1; s < 6; s++) begin
      pipe_valid[s]      <= reset_n && pipe_valid[s - 1];
      pipe_segment[s]    <= pipe_segment[s - 1];
      pipe_prediction[s] <= pipe_prediction[s - 1];
    end
  end

  assign prediction_valid   = pipe_valid[5];
  assign prediction_segment = pipe_segment[5];
  assign prediction         = pipe_prediction[5];

  // ===========================================================================
  // Reference file check at the first segment of every job
  // ===========================================================================

  int job_started = 0;


  always @(posedge clk) begin
    if ($test$plusargs("fetches") && reset_n && fetch_valid && fetch_ready) begin
      $display("%0d fetch (%0d, %0d) %0dx%0d columns %0d above %0d left %0d corner %0d staged %0d%0d ctu %0d", cycle,
               fetch_x, fetch_y, 1 << fetch_log2_width, 1 << fetch_log2_height, fetch_by_columns,
               fetch_above_units, fetch_left_units, fetch_corner, fetch_left_staged, fetch_above_staged, fetch_ctu_start);
    end
  end

  always @(posedge clk) begin
    if (reset_n && issue_valid && issue_segment.line == 6'd0 && issue_segment.segment == '0) begin
      int bad;
      bad = 0;
      if (abandon_cu >= 0 && job_started == cus[abandon_cu].job_first) begin
        job_started = jobs.size();
        if (first_of_next_picture(abandon_cu) < cus.size()) job_started = cus[first_of_next_picture(abandon_cu)].job_first;
      end
      for (int e = 0; e < REF_SIZE; e++) begin
        if (expected_file[job_started][e] >= 0 && reference_file[e] != 10'(expected_file[job_started][e])) begin
          if (bad < 4) $display("ERROR: job %0d (%0d, %0d) %0dx%0d reference entry %0d is %0d, expected %0d",
                                job_started, jobs[job_started].x, jobs[job_started].y, jobs[job_started].width,
                                jobs[job_started].height, e, reference_file[e], expected_file[job_started][e]);
          bad++;
        end
      end
      if (bad > 0) errors++;
      job_started = job_started + 1;
    end
  end

  // ===========================================================================
  // Reference file held while a job is read
  // ===========================================================================

  // The window network and the edge statistics read the file only while a
  // segment is in the issue register, so the whole file must hold its value
  // from a job's first segment there to its last, gaps included.
  int                     fault_job   = -1;
  int                     held_job    = -1;
  int                     held_cycles = 0;
  logic                   job_open    = 1'b0;
  logic                   fault_on    = 1'b0;
  logic                   job_changed;
  sample_t [REF_SIZE-1:0] held_file;

  always @(posedge clk) begin
    if (!reset_n) begin
      job_open = 1'b0;
    end else begin
      if (fault_on) begin
        release u_reference.g_file[REF_CORNER].stored;
        fault_on = 1'b0;
      end

      // Compare with the file the first segment read
      if (job_open) begin
        held_cycles++;
        for (int e = 0; e < REF_SIZE; e++) begin
          if (!job_changed && reference_file[e] !== held_file[e]) begin
            $display("ERROR: reference entry %0d changed from %0d to %0d in cycle %0d while job %0d is read",
                     e, held_file[e], reference_file[e], cycle, held_job);
            errors++;
            job_changed = 1'b1;
          end
        end
      end

      // Job bounds in the issue register
      if (issue_valid && issue_segment.line == 6'd0 && issue_segment.segment == '0) begin
        if (job_open) begin
          $display("ERROR: job %0d starts before the last segment of job %0d", held_job + 1, held_job);
          errors++;
        end
        held_job++;
        held_file   = reference_file;
        job_open    = 1'b1;
        job_changed = 1'b0;

        // The fault run inverts the corner entry, which every segment reads,
        // in the cycle after the chosen job's first segment. The entry keeps
        // the wrong value after the release, since nothing writes it before
        // the next job's load.
        if (held_job == fault_job) begin
          force u_reference.g_file[REF_CORNER].stored = ~held_file[REF_CORNER];
          fault_on = 1'b1;
        end
      end else if (issue_valid && !job_open) begin
        $display("ERROR: segment issued in cycle %0d outside a job", cycle);
        errors++;
      end
      if (issue_valid && issue_segment.last_of_job) begin
        job_open = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Side sums in P2 of every segment computed by rows
  // ===========================================================================

  // The sums must equal those of the file that the segment read at issue,
  // over positions 1 to W above and 1 to H left.
  logic        sums_pending = 1'b0;
  int          sums_checked = 0;
  segment_t    sums_segment;
  logic [15:0] expected_above_sum;
  logic [21:0] expected_above_moment;
  logic [15:0] expected_left_sum;
  logic [21:0] expected_left_moment;

  always @(posedge clk) begin
    if (!reset_n) begin
      sums_pending = 1'b0;
    end else begin
      if (sums_pending && {above_sum, above_moment, left_sum, left_moment}
                          !== {expected_above_sum, expected_above_moment, expected_left_sum, expected_left_moment}) begin
        $display("ERROR: side sums in cycle %0d for %0dx%0d mode %0d line %0d are %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                 cycle, 1 << sums_segment.job.log2_width, 1 << sums_segment.job.log2_height, sums_segment.job.mode,
                 sums_segment.line, above_sum, above_moment, left_sum, left_moment, expected_above_sum,
                 expected_above_moment, expected_left_sum, expected_left_moment);
        errors++;
      end
      if (sums_pending) sums_checked++;
      sums_pending = issue_valid && !issue_segment.job.by_columns;
      if (sums_pending) begin
        sums_segment          = issue_segment;
        expected_above_sum    = '0;
        expected_above_moment = '0;
        expected_left_sum     = '0;
        expected_left_moment  = '0;
        for (int j = 1; j <= (1 << issue_segment.job.log2_width); j++) begin
          expected_above_sum    = expected_above_sum + 16'(reference_file[REF_CORNER + j]);
          expected_above_moment = expected_above_moment + 22'(j) * 22'(reference_file[REF_CORNER + j]);
        end
        for (int j = 1; j <= (1 << issue_segment.job.log2_height); j++) begin
          expected_left_sum    = expected_left_sum + 16'(reference_file[REF_CORNER - j]);
          expected_left_moment = expected_left_moment + 22'(j) * 22'(reference_file[REF_CORNER - j]);
        end
      end
    end
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================

  int    check_cu = 0;
  int    covered[$];
  int    first_expected = 1;
  int    max_turnaround = 0;
  int    turnaround_count = 0;
  int    cu32_cycles = 0;
  int    dt16_cycles = 0;
  int    cycle = 0;
  int    cu_first_cycle = 0;
  int    cu_beats = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rec_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (reset_n && rec_valid && rec_ready) begin
      cu_t cu;
      int  picture;
      int  x;
      int  y;
      int  shape;
      cu      = cus[check_cu];
      picture = cu.picture;
      x       = (cu.x / 128) * 128 + 4 * rec_data[84:80];
      y       = (cu.y / 128) * 128 + rec_data[91:85];
      shape   = rec_data[92];
      if (cu_beats == 0) cu_first_cycle = cycle;
      if ($test$plusargs("beats")) $display("%0d beat CU %0d tag x %0d y %0d shape %0d last %0d first %0d", cycle, check_cu,
                                            rec_data[84:80], rec_data[91:85], rec_data[92], rec_data[93], rec_data[94]);
      cu_beats++;

      if (rec_data[94] != 1'(first_expected && cu_beats == 1)) begin
        $display("ERROR: first bit %0d on CU %0d beat %0d", rec_data[94], check_cu, cu_beats);
        errors++;
      end
      for (int k = 0; k < 8; k++) begin
        int sx;
        int sy;
        sx = shape ? x + k % 4 : x + k;
        sy = shape ? y + k / 4 : y;
        if (sx < cu.x || sy < cu.y || sx >= cu.x + (1 << cu.log2_width) || sy >= cu.y + (1 << cu.log2_height)) begin
          $display("ERROR: CU %0d beat outside the CU at (%0d, %0d)", check_cu, sx, sy);
          errors++;
        end else begin
          if (rec_data[10 * k +: 10] != 10'(golden[picture][sy][sx])) begin
            $display("ERROR: CU %0d sample (%0d, %0d) is %0d, expected %0d", check_cu, sx, sy,
                     rec_data[10 * k +: 10], golden[picture][sy][sx]);
            errors++;
          end
          if (shape != (job_width_at[picture][sy][sx] == 4)) begin
            $display("ERROR: CU %0d beat shape %0d at (%0d, %0d)", check_cu, shape, sx, sy);
            errors++;
          end
          foreach (covered[i]) begin
            if (covered[i] == sy * MAX_SIZE + sx) begin
              $display("ERROR: CU %0d sample (%0d, %0d) sent twice", check_cu, sx, sy);
              errors++;
            end
          end
          covered.push_back(sy * MAX_SIZE + sx);
        end
      end
      beats_checked++;

      if (rec_data[93]) begin
        if (covered.size() != (1 << (cu.log2_width + cu.log2_height))) begin
          $display("ERROR: CU %0d ended after %0d of %0d samples", check_cu, covered.size(),
                   1 << (cu.log2_width + cu.log2_height));
          errors++;
        end
        if (cu.log2_width == 5 && cu.log2_height == 5 && cu.split == 0 && cycle - cu_first_cycle + 1 > cu32_cycles) begin
          cu32_cycles = cycle - cu_first_cycle + 1;
        end
        if (cu.log2_width == 4 && cu.log2_height == 4 && cu.split == 1 && cycle - cu_first_cycle + 1 > dt16_cycles) begin
          dt16_cycles = cycle - cu_first_cycle + 1;
        end
        covered.delete();
        cu_beats = 0;
        first_expected = (check_cu + 1 < cus.size()) && cus[check_cu + 1].picture != cu.picture;
        check_cu++;
        if (check_cu == abandon_cu) begin
          check_cu       = first_of_next_picture(abandon_cu);
          first_expected = 1;
        end
      end else if (covered.size() >= (1 << (cu.log2_width + cu.log2_height))) begin
        $display("ERROR: CU %0d has no last bit on its last beat", check_cu);
        errors++;
      end
    end

    if (reset_n && illegal_field) illegal_seen++;
    if (reset_n && reserved_kind) reserved_seen++;
    if (reset_n && turnaround_valid) begin
      turnaround_count++;
      if (turnaround > max_turnaround) max_turnaround = turnaround;
    end
    if (reset_n && u_reconstruct.lb_level > 4'd8) begin
      $display("ERROR: line buffer write queue overflow");
      errors++;
    end
  end

  // ===========================================================================
  // Control signals are known in every cycle after reset
  // ===========================================================================

  // The top counts pictures and CUs from these port transfers.
  logic picture_taken;
  logic cu_sent;

  assign picture_taken = desc_valid & desc_ready & (desc_data[63:62] == 2'd0);
  assign cu_sent       = rec_valid & rec_ready & rec_data[93];

  always @(posedge clk) begin
    if (reset_n && $isunknown({desc_ready, alloc_valid, fetch_valid, reference_load, issue_valid, loop_hold,
                               output_release, writeback_idle, rline_pop, rec_valid, stage_valid, corner_valid,
                               left_write_valid, lb_read_valid, lb_write_valid, cu_sent, turnaround_valid,
                               illegal_field, reserved_kind, picture_taken, picture_active, aligning})) begin
      $display("ERROR: unknown control signal in cycle %0d", cycle);
      errors++;
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int limit;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("abandon=%d", abandon_cu));
    void'($value$plusargs("dr5_fault=%d", fault_job));
    void'($urandom(seed));

    build_picture(0, 320, 200);
    if (pictures > 1) build_picture(1, 256, 136);
    $display("%0d CUs, %0d jobs", cus.size(), jobs.size());
    if ($test$plusargs("list")) begin
      foreach (cus[i]) begin
        $display("CU %0d at (%0d, %0d) %0dx%0d split %0d modes %0d %0d %0d %0d", i, cus[i].x, cus[i].y,
                 1 << cus[i].log2_width, 1 << cus[i].log2_height, cus[i].split,
                 cus[i].mode[0], cus[i].mode[1], cus[i].mode[2], cus[i].mode[3]);
      end
    end

    repeat (5) @(posedge clk);
    reset_n <= 1'b1;

    limit = 400000;
    while (check_cu < cus.size() && limit > 0) begin
      @(posedge clk);
      limit--;
    end

    if (check_cu < cus.size()) begin
      $display("ERROR: timeout with %0d of %0d CUs out", check_cu, cus.size());
      errors++;
    end
    $display("lanes %0d beats %0d turnarounds %0d max_turnaround %0d cu32_cycles %0d dt16_cycles %0d cycles %0d illegal %0d reserved %0d held %0d",
             LANES, beats_checked, turnaround_count, max_turnaround, cu32_cycles, dt16_cycles, cycle, illegal_seen, reserved_seen,
             held_cycles);
    if (held_cycles == 0) begin
      $display("ERROR: the reference file hold check saw no job");
      errors++;
    end
    if (sums_checked == 0) begin
      $display("ERROR: the side sums check saw no segment");
      errors++;
    end
    if (abandon_cu < 0 && (illegal_seen != illegal_sent || reserved_seen != reserved_sent)) begin
      $display("ERROR: %0d of %0d illegal fields and %0d of %0d reserved kinds reported", illegal_seen, illegal_sent,
               reserved_seen, reserved_sent);
      errors++;
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
