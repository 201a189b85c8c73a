// =============================================================================
// write_queue_tb.sv   Reconstruction's line buffer write queue testbench
// =============================================================================

module write_queue_tb;
  import irec_pkg::*;

  localparam int QUEUE_DEPTH   = 8;
  localparam int TILE_SEGMENTS = 64 / LANES;
  localparam int ROW           = 8192;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #1 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic                  prediction_valid;
  segment_t              prediction_segment;
  sample_t [LANES-1:0]   prediction;
  logic [10:0]           job_x;
  logic [10:0]           job_y;
  logic                  job_stage_right;
  logic                  job_stage_bottom;
  logic                  job_picture_first;
  logic                  output_release;
  logic                  writeback_idle;
  logic                  loop_hold;
  residual_t [LANES-1:0] rline_data;
  logic                  rline_pop;
  logic                  rec_valid;
  logic                  rec_ready;
  logic [95:0]           rec_data;
  logic                  stage_valid;
  logic                  stage_first;
  logic [5:0]            stage_index;
  logic [7:0]            stage_mask;
  sample_t [7:0]         stage_data;
  logic [1:0]            corner_valid;
  logic [1:0][6:0]       corner_index;
  sample_t [1:0]         corner_data;
  logic                  left_write_valid;
  logic [6:0]            left_write_row;
  logic [7:0]            left_write_mask;
  sample_t [7:0]         left_write_data;
  logic                  lb_write_valid;
  logic                  lb_write_ready;
  logic [10:0]           lb_write_x;
  sample_t [7:0]         lb_write_data;
  logic [1:0]            lb_write_mask;
  logic                  turnaround_valid;
  logic [7:0]            turnaround;

  irec_reconstruct dut (.*, .scan_en(1'b0));

  // ---------------------------------------------------------------------------
  // Scenario store
  // ---------------------------------------------------------------------------

  typedef struct {
    int x;
    int y;
    int width;
    int height;
  } cu_entry_t;

  typedef struct {
    int x;
    int y;
    int width;
    int height;
    bit by_columns;
    bit first_of_cu;
    bit last_of_cu;
    bit picture_first;
    int segment_first;
  } job_entry_t;

  typedef struct {
    int job;
    int line;
    int segment;
    bit last_of_job;
    int prediction[LANES];
    int residual[LANES];
    int writes;
  } segment_entry_t;

  typedef struct {
    int x;
    int data[8];
    int mask;
  } write_entry_t;

  cu_entry_t      cus[$];
  job_entry_t     jobs[$];
  segment_entry_t segments[$];
  write_entry_t   writes[$];
  int             expected[int];
  bit             narrow[int];

  int seed        = 1;
  int random_cus  = 600;
  int errors      = 0;

  // Bad input: one expected write changed
  int wrong_write = -1;

  function automatic int clip(int value);
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  // One segment of a job: its samples, and the line buffer writes whose last
  // bottom-row sample it carries
  task automatic add_segment(int index, int line, int segment, int dx[LANES], int dy[LANES], ref int remaining[8]);
    job_entry_t     job;
    segment_entry_t entry;
    int             group;

    job           = jobs[index];
    group         = (job.width == 4) ? 4 : 8;
    entry.job     = index;
    entry.line    = line;
    entry.segment = segment;
    entry.writes  = 0;
    for (int k = 0; k < LANES; k++) begin
      int x;
      int y;
      int value;

      x = job.x + dx[k];
      y = job.y + dy[k];
      entry.prediction[k] = $urandom_range(1023);
      if ($urandom_range(7) == 0) entry.residual[k] = $signed(16'($urandom()));
      else entry.residual[k] = $signed($urandom_range(128)) - 64;
      value = clip(entry.prediction[k] + entry.residual[k]);
      expected[y * ROW + x] = value;
      narrow[y * ROW + x]   = (job.width == 4);

      if (dy[k] == job.height - 1) begin
        int g;
        g = dx[k] / group;
        remaining[g]--;
        if (remaining[g] == 0) begin
          write_entry_t write;
          write.x    = (job.x + g * group) / 4;
          write.mask = (group == 4) ? 1 : 3;
          for (int i = 0; i < 8; i++) begin
            write.data[i] = (i < group) ? expected[y * ROW + job.x + g * group + i] : 0;
          end
          writes.push_back(write);
          entry.writes++;
        end
      end
    end
    segments.push_back(entry);
  endtask

  // Segments in the sequencer's order. Rows: line by line, left to right.
  // Columns: groups of eight columns (four when the job is 4 wide), then
  // segments down, then the columns of the group. With 8 lanes, lines of four
  // go in pairs.
  task automatic add_job(int x, int y, int width, int height, bit by_columns, bit first, bit last);
    job_entry_t job;
    int         index;
    int         remaining[8];
    int         dx[LANES];
    int         dy[LANES];
    int         line_length;

    job.x             = x;
    job.y             = y;
    job.width         = width;
    job.height        = height;
    job.by_columns    = by_columns;
    job.first_of_cu   = first;
    job.last_of_cu    = last;
    job.picture_first = (jobs.size() == 0);
    job.segment_first = segments.size();
    jobs.push_back(job);
    index       = jobs.size() - 1;
    line_length = by_columns ? height : width;
    for (int g = 0; g < 8; g++) remaining[g] = (width == 4) ? 4 : 8;

    if (LANES == 8 && line_length == 4) begin
      for (int l = 0; l < (by_columns ? width : height); l += 2) begin
        for (int k = 0; k < LANES; k++) begin
          dx[k] = by_columns ? l + k / 4 : k % 4;
          dy[k] = by_columns ? k % 4 : l + k / 4;
        end
        add_segment(index, l, 0, dx, dy, remaining);
      end
    end else if (!by_columns) begin
      for (int l = 0; l < height; l++) begin
        for (int s = 0; s < width / LANES; s++) begin
          for (int k = 0; k < LANES; k++) begin
            dx[k] = LANES * s + k;
            dy[k] = l;
          end
          add_segment(index, l, s, dx, dy, remaining);
        end
      end
    end else begin
      int columns;
      columns = (width == 4) ? 4 : 8;
      for (int g = 0; g < width / columns; g++) begin
        for (int s = 0; s < height / LANES; s++) begin
          for (int c = 0; c < columns; c++) begin
            for (int k = 0; k < LANES; k++) begin
              dx[k] = g * columns + c;
              dy[k] = LANES * s + k;
            end
            add_segment(index, g * columns + c, s, dx, dy, remaining);
          end
        end
      end
    end

    segments[segments.size() - 1].last_of_job = 1'b1;
  endtask

  // Split 0 is one job, 1 four jobs of a quarter height, 2 four jobs of a
  // quarter width. Each CU has a 64x64 slot of its own.
  task automatic add_cu(int width, int height, int split, int columns_percent);
    cu_entry_t cu;
    int        slot;

    slot      = cus.size();
    cu.x      = 64 * (slot % 100);
    cu.y      = 64 * (slot / 100);
    cu.width  = width;
    cu.height = height;
    cus.push_back(cu);
    for (int j = 0; j < ((split == 0) ? 1 : 4); j++) begin
      int x;
      int y;
      int w;
      int h;
      x = cu.x;
      y = cu.y;
      w = width;
      h = height;
      if (split == 1) begin
        h = height / 4;
        y = cu.y + j * h;
      end else if (split == 2) begin
        w = width / 4;
        x = cu.x + j * w;
      end
      add_job(x, y, w, h, $urandom_range(99) < columns_percent, j == 0, j == ((split == 0) ? 0 : 3));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Driver and queue model
  // ---------------------------------------------------------------------------

  // The queue has no flow control of its own, so write_ready is held low
  // only while the writes of every segment sent so far fit in the queue. The
  // model level counts a write in the cycle that R holds the segment with its
  // last bottom-row sample.
  int cycle          = 0;
  int next_segment   = 0;
  int gap            = 0;
  int last_drive     = -8;
  int driven         = -1;
  int in_r           = -1;
  int committed      = 0;
  int taken          = 0;
  int level          = 0;
  int peak           = 0;
  int credits        = OUTPUT_TILES;
  int phase_left     = 0;
  bit phase_low      = 1'b0;
  bit directed       = 1'b1;
  int blocked        = 0;
  int full_held      = 0;
  int full_at_head[QUEUE_DEPTH];
  int cu_end_full    = 0;

  initial begin
    foreach (full_at_head[i]) full_at_head[i] = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      prediction_valid   <= 1'b0;
      prediction_segment <= '0;
      lb_write_ready     <= 1'b0;
      job_x              <= '0;
      job_y              <= '0;
      job_stage_right    <= 1'b0;
      job_stage_bottom   <= 1'b0;
      job_picture_first  <= 1'b0;
    end else begin
      bit take;
      bit allow_low;

      // Outputs of the cycle that ends here
      take = lb_write_valid && lb_write_ready;
      if (lb_write_valid !== (level != 0)) begin
        $display("ERROR: cycle %0d write_valid %0b with %0d writes queued", cycle, lb_write_valid, level);
        errors++;
      end
      if (writeback_idle !== (level == 0 && !left_write_valid && corner_valid == 2'b00)) begin
        $display("ERROR: cycle %0d writeback_idle %0b with %0d writes queued, left write %0b, corner writes %b",
                 cycle, writeback_idle, level, left_write_valid, corner_valid);
        errors++;
      end
      if (level == QUEUE_DEPTH && !lb_write_ready) begin
        full_held++;
        full_at_head[taken % QUEUE_DEPTH]++;
      end

      if (take) begin
        if (taken >= writes.size()) begin
          $display("ERROR: cycle %0d line buffer write %0d beyond the %0d expected", cycle, taken, writes.size());
          errors++;
        end else begin
          write_entry_t write;
          bit           bad;
          write = writes[taken];
          if (taken == wrong_write) write.data[0] = write.data[0] ^ 1;
          bad = (int'(lb_write_x) != write.x) || (int'(lb_write_mask) != write.mask);
          for (int i = 0; i < 8; i++) begin
            if (write.mask[i / 4] && int'(lb_write_data[i]) != write.data[i]) bad = 1'b1;
          end
          if (bad) begin
            string got;
            string want;
            got  = "";
            want = "";
            for (int i = 0; i < 8; i++) begin
              got  = {got, $sformatf(" %0d", lb_write_data[i])};
              want = {want, $sformatf(" %0d", write.data[i])};
            end
            $display("ERROR: cycle %0d line buffer write %0d (entry %0d) x %0d mask %0d data%s, expected x %0d mask %0d data%s",
                     cycle, taken, taken % QUEUE_DEPTH, lb_write_x, lb_write_mask, got, write.x, write.mask, want);
            errors++;
          end
        end
        taken++;
      end

      // Queue model
      level = level - int'(take) + ((in_r >= 0) ? segments[in_r].writes : 0);
      if (level > peak) peak = level;
      if (level > QUEUE_DEPTH) begin
        $display("ERROR: cycle %0d the testbench overfilled the queue", cycle);
        errors++;
      end
      if (in_r >= 0 && segments[in_r].last_of_job && jobs[segments[in_r].job].last_of_cu && level == QUEUE_DEPTH) begin
        cu_end_full++;
      end
      if (output_release) credits++;

      // The segment sent in the cycle that ends here is in R next, with its
      // job context
      in_r = driven;
      if (in_r >= 0) begin
        job_entry_t job;
        job = jobs[segments[in_r].job];
        job_x             <= 11'(job.x / 4);
        job_y             <= 11'(job.y / 4);
        job_picture_first <= job.picture_first;
      end

      // Write ready in phases of random length. The directed part holds it
      // low until the next CU has waited 24 cycles for the queue.
      if (phase_left == 0) begin
        phase_low  = $urandom_range(99) < 60;
        phase_left = phase_low ? $urandom_range(40, 1) : $urandom_range(6, 1);
      end
      phase_left--;
      allow_low = committed - taken <= QUEUE_DEPTH;
      if (directed) lb_write_ready <= !(allow_low && blocked < 24);
      else lb_write_ready <= !(phase_low && allow_low);

      // Next segment. A CU starts only once the write-back of the one before
      // has left, as the sequencer starts it. A job takes an output tile at
      // every 64 samples.
      driven = -1;
      prediction_valid <= 1'b0;
      if (gap > 0) begin
        gap--;
      end else if (next_segment < segments.size()) begin
        segment_entry_t entry;
        job_entry_t     job;
        int             position;
        bit             go;

        entry    = segments[next_segment];
        job      = jobs[entry.job];
        position = next_segment - job.segment_first;
        go       = 1'b1;
        if (position == 0 && job.first_of_cu && (cycle - last_drive < 3 || !writeback_idle)) begin
          go = 1'b0;
          blocked++;
        end else begin
          blocked = 0;
        end
        if (position % TILE_SEGMENTS == 0 && credits == 0) go = 1'b0;
        if (go) begin
          if (position % TILE_SEGMENTS == 0) credits--;
          prediction_valid                       <= 1'b1;
          prediction_segment.job.mode            <= job.by_columns ? 7'd24 : 7'd8;
          prediction_segment.job.log2_width      <= 3'($clog2(job.width));
          prediction_segment.job.log2_height     <= 3'($clog2(job.height));
          prediction_segment.job.by_columns      <= job.by_columns;
          prediction_segment.job.ipf             <= 1'b0;
          prediction_segment.job.left_available  <= 1'b1;
          prediction_segment.job.above_available <= 1'b1;
          prediction_segment.job.first_of_cu     <= job.first_of_cu;
          prediction_segment.job.last_of_cu      <= job.last_of_cu;
          prediction_segment.line                <= 6'(entry.line);
          prediction_segment.segment             <= SEGMENT_BITS'(entry.segment);
          prediction_segment.last_of_job         <= entry.last_of_job;
          for (int k = 0; k < LANES; k++) begin
            prediction[k] <= sample_t'(entry.prediction[k]);
            rline_data[k] <= residual_t'(entry.residual[k]);
          end
          committed += entry.writes;
          driven     = next_segment;
          last_drive = cycle;
          next_segment++;
          if (entry.last_of_job) gap = $urandom_range(10);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output beats
  // ---------------------------------------------------------------------------

  int check_cu   = 0;
  int cu_samples = 0;
  int beats      = 0;
  bit sent[int];

  always @(posedge clk) begin
    rec_ready <= $urandom_range(99) < 90;
    if (reset_n && rec_valid && rec_ready) begin
      cu_entry_t cu;
      int        x;
      int        y;
      bit        shape;

      if (check_cu >= cus.size()) begin
        $display("ERROR: cycle %0d beat after the last CU", cycle);
        errors++;
      end else begin
        cu    = cus[check_cu];
        x     = (cu.x / 128) * 128 + 4 * int'(rec_data[84:80]);
        y     = (cu.y / 128) * 128 + int'(rec_data[91:85]);
        shape = rec_data[92];
        if (rec_data[94] !== (check_cu == 0 && cu_samples == 0)) begin
          $display("ERROR: cycle %0d first bit %0b on CU %0d", cycle, rec_data[94], check_cu);
          errors++;
        end
        for (int k = 0; k < 8; k++) begin
          int sx;
          int sy;
          sx = shape ? x + k % 4 : x + k;
          sy = shape ? y + k / 4 : y;
          if (sx < cu.x || sy < cu.y || sx >= cu.x + cu.width || sy >= cu.y + cu.height) begin
            $display("ERROR: cycle %0d CU %0d beat outside the CU at (%0d, %0d)", cycle, check_cu, sx, sy);
            errors++;
          end else if (sent.exists(sy * ROW + sx)) begin
            $display("ERROR: cycle %0d CU %0d sample (%0d, %0d) sent twice", cycle, check_cu, sx, sy);
            errors++;
          end else begin
            sent[sy * ROW + sx] = 1'b1;
            cu_samples++;
            if (int'(rec_data[10 * k +: 10]) != expected[sy * ROW + sx] || shape != narrow[sy * ROW + sx]) begin
              $display("ERROR: cycle %0d CU %0d sample (%0d, %0d) is %0d shape %0b, expected %0d shape %0b", cycle,
                       check_cu, sx, sy, rec_data[10 * k +: 10], shape, expected[sy * ROW + sx], narrow[sy * ROW + sx]);
              errors++;
            end
          end
        end
        beats++;
        if (rec_data[93]) begin
          if (cu_samples != cu.width * cu.height) begin
            $display("ERROR: cycle %0d CU %0d ended after %0d of %0d samples", cycle, check_cu, cu_samples,
                     cu.width * cu.height);
            errors++;
          end
          check_cu++;
          cu_samples = 0;
        end else if (cu_samples >= cu.width * cu.height) begin
          $display("ERROR: cycle %0d CU %0d has no last bit on its last beat", cycle, check_cu);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  initial begin
    int sizes[5] = '{4, 8, 16, 32, 64};
    int limit;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cus=%d", random_cus));
    void'($value$plusargs("wrong_write=%d", wrong_write));
    void'($urandom(seed));
    loop_hold = 1'b0;

    // Directed start with write_ready low: the bottom row of a 64x8 CU fills
    // the queue from entry 0 in its last segment, a 32x8 CU moves the head to
    // entry 4, and a 64x16 CU in four 64x4 jobs keeps the queue full from
    // there to its last segment. Random phases of write_ready start with the
    // 64x64 CU in four 16x64 jobs by columns.
    add_cu(64, 8, 0, 0);
    add_cu(32, 8, 0, 0);
    add_cu(64, 16, 1, 50);
    add_cu(64, 64, 2, 100);
    for (int i = 0; i < random_cus; i++) begin
      int width;
      int height;
      int split;
      width  = sizes[$urandom_range(4)];
      height = sizes[$urandom_range(4)];
      split  = $urandom_range(2);
      if (split == 1 && height < 16) split = 0;
      if (split == 2 && width < 16) split = 0;
      add_cu(width, height, split, 40);
    end
    $display("write queue: %0d CUs, %0d jobs, %0d segments, %0d line buffer writes", cus.size(), jobs.size(),
             segments.size(), writes.size());

    repeat (4) @(posedge clk);
    reset_n <= 1'b1;

    // Directed part, until the 64x64 CU has started
    while (next_segment < jobs[6].segment_first) @(posedge clk);
    directed = 1'b0;

    limit = 2000000;
    while ((check_cu < cus.size() || taken < writes.size()) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (20) @(posedge clk);

    if (check_cu < cus.size() || taken < writes.size()) begin
      $display("ERROR: timeout with %0d of %0d CUs and %0d of %0d writes out", check_cu, cus.size(), taken,
               writes.size());
      errors++;
    end
    $display("write queue: lanes %0d, %0d writes and %0d beats checked in %0d cycles, peak level %0d",
             LANES, taken, beats, cycle, peak);
    begin
      string heads;
      heads = "";
      foreach (full_at_head[i]) heads = {heads, $sformatf(" %0d", full_at_head[i])};
      $display("write queue: %0d cycles full with write_ready low, by head entry%s, and %0d CUs ended full",
               full_held, heads, cu_end_full);
    end

    // The queue must have been seen full with every entry at the head, and
    // full as a CU's last segment left R
    foreach (full_at_head[i]) begin
      if (full_at_head[i] == 0) begin
        $display("ERROR: the queue was never full with entry %0d at the head", i);
        errors++;
      end
    end
    if (cu_end_full == 0) begin
      $display("ERROR: no CU ended with the queue full");
      errors++;
    end

    if (errors == 0) $display("PASS write_queue_tb");
    else $display("FAIL write_queue_tb: %0d errors", errors);
    $finish;
  end

endmodule
