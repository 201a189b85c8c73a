// =============================================================================
// irec_probes.sv      Index, turnaround, queue and fetch probes for RTL runs
// =============================================================================

// -----------------------------------------------------------------------------
// Reference file entries read by the window and the lanes
// -----------------------------------------------------------------------------

module irec_index_probe
  import irec_pkg::*;
#(
  parameter int SPAN_SIZE = LANES + 4
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           p2_valid,
  input  logic signed [11:0]             p2_start,
  input  logic                           window_valid,
  input  segment_t                       window_segment,
  input  logic     [LANES-1:0][4:0]      tap_offset,
  input  logic     [LANES-1:0][5:0]      lane_x,
  input  logic     [LANES-1:0][5:0]      lane_y
);

  localparam int MODES = 33;

  // Table by mode and job size, log2 of the width and height less 2
  int     group_jobs    [MODES][5][5];
  int     group_low     [MODES][5][5];
  int     group_high    [MODES][5][5];
  int     group_reach   [MODES][5][5];
  longint group_clamped [MODES][5][5];

  int     job_low;
  int     job_high;
  int     job_reach;
  longint job_clamped;
  bit     job_open = 1'b0;

  // A plusarg narrows the allowed range, to see the check fail
  int allowed_low  = 0;
  int allowed_high = REF_SIZE - 1;
  int violations   = 0;

  logic signed [11:0] p3_start;

  initial begin
    void'($value$plusargs("index_low=%d", allowed_low));
    void'($value$plusargs("index_high=%d", allowed_high));
    foreach (group_jobs[mode, width, height]) begin
      group_jobs[mode][width][height]    = 0;
      group_low[mode][width][height]     = REF_SIZE;
      group_high[mode][width][height]    = -1;
      group_reach[mode][width][height]   = -1;
      group_clamped[mode][width][height] = 0;
    end
  end

  // The span start leaves P2 with the segment that P3 then holds
  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_start <= p2_start;
    end
  end

  function automatic bit one_side(input int mode);
    return (mode >= 3 && mode <= 11) || (mode >= 25 && mode <= 32);
  endfunction

  function automatic bit both_sides(input int mode);
    return mode >= 13 && mode <= 23;
  endfunction

  task automatic note_entry(input int entry, input string what, input int lane, input int upper_limit,
                            input int lower_limit, input bit side_check);
    int mode;
    mode = int'(window_segment.job.mode);
    if (entry < job_low)
      job_low = entry;
    if (entry > job_high)
      job_high = entry;
    if (entry < allowed_low || entry > allowed_high || (side_check && (entry < lower_limit || entry > upper_limit))) begin
      violations++;
      irec_tb.fail($sformatf("reference index %0d (%s, lane %0d) outside %0d to %0d, or the sides %0d to %0d: mode %0d, job %0dx%0d, line %0d, segment %0d",
                             entry, what, lane, allowed_low, allowed_high, lower_limit, upper_limit, mode,
                             1 << window_segment.job.log2_width, 1 << window_segment.job.log2_height,
                             window_segment.line, window_segment.segment));
    end
  endtask

  always @(posedge clk) begin : observe
    job_t job;
    int   mode;
    int   length;
    int   lines;
    int   upper_limit;
    int   lower_limit;
    int   base;
    int   first;
    int   nominal;
    int   entry;
    int   position;
    int   line;

    if (reset_n !== 1'b1) begin
      job_open = 1'b0;
    end else if (window_valid === 1'b1) begin
      job    = window_segment.job;
      mode   = int'(job.mode);
      length = 1 << (job.by_columns ? job.log2_height : job.log2_width);
      lines  = 1 << (job.by_columns ? job.log2_width : job.log2_height);
      upper_limit = REF_CORNER + 2 * length;
      lower_limit = REF_CORNER - 2 * lines;
      if (!job_open) begin
        job_open    = 1'b1;
        job_low     = REF_SIZE;
        job_high    = -1;
        job_reach   = -1;
        job_clamped = 0;
      end

      // Angular modes: the span base and four taps a lane, with the clamp of
      // one-side modes at the last upper sample
      if (one_side(mode) || both_sides(mode)) begin
        base = int'(p3_start);
        for (int lane = 0; lane < LANES; lane++) begin
          first = tap_offset[lane][3] ? 8 : int'(tap_offset[lane][2:0]);
          for (int tap = -1; tap < 4; tap++) begin
            nominal = (tap < 0) ? base : base + first + tap;
            entry   = nominal;
            if (one_side(mode) && nominal > upper_limit) begin
              entry = upper_limit;
              if (tap >= 0)
                job_clamped++;
            end
            if (nominal > job_reach)
              job_reach = nominal;
            if (tap < 0 && lane == 0)
              note_entry(entry, "span base", lane, upper_limit, lower_limit, 1'b0);
            else if (tap >= 0)
              note_entry(entry, "tap", lane, upper_limit, lower_limit, 1'b1);
          end
        end
      end

      // Other modes: the edge samples of each lane's position and line
      else begin
        for (int lane = 0; lane < LANES; lane++) begin
          position = int'(job.by_columns ? lane_y[lane] : lane_x[lane]);
          line     = int'(job.by_columns ? lane_x[lane] : lane_y[lane]);
          note_entry(REF_CORNER + 1 + position, "upper edge", lane, upper_limit, lower_limit, 1'b1);
          note_entry(REF_CORNER - 1 - line, "lower edge", lane, upper_limit, lower_limit, 1'b1);
          if (REF_CORNER + 1 + position > job_reach)
            job_reach = REF_CORNER + 1 + position;
        end
      end

      if (window_segment.last_of_job) begin
        job_open = 1'b0;
        if (mode < MODES) begin
          group_jobs[mode][job.log2_width - 2][job.log2_height - 2]++;
          if (job_low < group_low[mode][job.log2_width - 2][job.log2_height - 2])
            group_low[mode][job.log2_width - 2][job.log2_height - 2] = job_low;
          if (job_high > group_high[mode][job.log2_width - 2][job.log2_height - 2])
            group_high[mode][job.log2_width - 2][job.log2_height - 2] = job_high;
          if (job_reach > group_reach[mode][job.log2_width - 2][job.log2_height - 2])
            group_reach[mode][job.log2_width - 2][job.log2_height - 2] = job_reach;
          group_clamped[mode][job.log2_width - 2][job.log2_height - 2] += job_clamped;
        end
      end
    end
  end

  // One line a mode and job size that the run reached
  always @(irec_tb.reports_due) begin
    int groups;
    groups = 0;
    foreach (group_jobs[mode, width, height]) begin
      if (group_jobs[mode][width][height] > 0) begin
        groups++;
        $display("INDEX mode %0d size %0dx%0d jobs %0d low %0d high %0d reach %0d clamped %0d", mode,
                 4 << width, 4 << height, group_jobs[mode][width][height], group_low[mode][width][height],
                 group_high[mode][width][height], group_reach[mode][width][height],
                 group_clamped[mode][width][height]);
      end
    end
    $display("INDEX groups %0d allowed %0d to %0d file %0d violations %0d", groups, allowed_low, allowed_high,
             REF_SIZE, violations);
  end

endmodule

// -----------------------------------------------------------------------------
// Job changes seen on register R
// -----------------------------------------------------------------------------

module irec_turnaround_probe
  import irec_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           r_valid,
  input  segment_t                       r_segment,
  input  logic                           job_picture_first,
  input  logic                           loop_hold,
  input  logic                           turnaround_valid,
  input  logic     [7:0]                 turnaround
);

  // Changes between angular and smooth jobs, by smooth mode and by the
  // angular job's direction
  localparam int KINDS              = 15;
  localparam int TO_SMOOTH          = 1;
  localparam int FROM_SMOOTH        = 7;
  localparam int CU_TO_CU           = 13;
  localparam int PICTURE_TO_PICTURE = 14;

  string  kind_name [KINDS] = '{"within_cu",
                                "rows_to_dc", "columns_to_dc", "rows_to_plane", "columns_to_plane",
                                "rows_to_bilinear", "columns_to_bilinear",
                                "dc_to_rows", "dc_to_columns", "plane_to_rows", "plane_to_columns",
                                "bilinear_to_rows", "bilinear_to_columns",
                                "cu_to_cu", "picture_to_picture"};
  int     kind_pairs [KINDS];
  int     kind_max   [KINDS];
  int     kind_min   [KINDS];
  int     kind_held  [KINDS];
  string  kind_worst [KINDS];

  bit     waiting = 1'b0;
  longint last_cycle;
  longint cycle = 0;
  int     held;
  int     counted;
  job_t   last_job;
  int     expected_count = -1;
  int     mismatches     = 0;

  initial begin
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_pairs[kind] = 0;
      kind_max[kind]   = -1;
      kind_min[kind]   = 1 << 30;
      kind_held[kind]  = 0;
      kind_worst[kind] = "";
    end
  end

  function automatic string describe(input job_t job);
    return $sformatf("mode %0d %0dx%0d by %s", job.mode, 1 << job.log2_width, 1 << job.log2_height,
                     job.by_columns ? "columns" : "rows");
  endfunction

  always @(posedge clk) begin : observe
    job_t next;
    int   kind;
    int   cycles;

    cycle++;
    if (reset_n !== 1'b1) begin
      waiting = 1'b0;
      expected_count = -1;
    end else begin
      // The design's own count, one cycle after R holds the next job
      if (turnaround_valid === 1'b1 && expected_count >= 0) begin
        if (int'(turnaround) != expected_count) begin
          mismatches++;
          irec_tb.fail($sformatf("turnaround monitor counted %0d, R shows %0d cycles without held ones",
                                 turnaround, expected_count));
        end
        expected_count = -1;
      end

      if (waiting && r_valid === 1'b1) begin
        next    = r_segment.job;
        cycles  = int'(cycle - last_cycle);
        counted = cycles - held;
        if (next.first_of_cu && job_picture_first)
          kind = PICTURE_TO_PICTURE;
        else if (next.first_of_cu)
          kind = CU_TO_CU;
        else if (last_job.mode >= 3 && next.mode <= 2)
          kind = TO_SMOOTH + 2 * int'(next.mode) + int'(last_job.by_columns);
        else if (last_job.mode <= 2 && next.mode >= 3)
          kind = FROM_SMOOTH + 2 * int'(last_job.mode) + int'(next.by_columns);
        else
          kind = 0;
        if (!next.first_of_cu)
          expected_count = counted;
        kind_pairs[kind]++;
        if (counted < kind_min[kind])
          kind_min[kind] = counted;
        if (held > kind_held[kind])
          kind_held[kind] = held;
        if (counted > kind_max[kind]) begin
          kind_max[kind]   = counted;
          kind_worst[kind] = $sformatf("%s to %s", describe(last_job), describe(next));
        end
        waiting = 1'b0;
      end
      else if (waiting && loop_hold === 1'b1) begin
        held++;
      end

      if (r_valid === 1'b1 && r_segment.last_of_job) begin
        waiting    = 1'b1;
        last_cycle = cycle;
        last_job   = r_segment.job;
        held       = (loop_hold === 1'b1) ? 1 : 0;
      end
    end
  end

  always @(irec_tb.reports_due) begin
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_pairs[kind] > 0)
        $display("TURNAROUND register %-19s pairs %5d min %3d max %3d held %3d worst %s", kind_name[kind],
                 kind_pairs[kind], kind_min[kind], kind_max[kind], kind_held[kind], kind_worst[kind]);
    end
    $display("TURNAROUND register monitor mismatches %0d", mismatches);
  end

endmodule

// -----------------------------------------------------------------------------
// Line buffer write queue levels
// -----------------------------------------------------------------------------

module irec_queue_probe #(
  parameter string NAME  = "",
  parameter int    DEPTH = 8
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [4:0] level,
  input  logic       refused
);

  int peak           = 0;
  int full_cycles    = 0;
  int refused_cycles = 0;

  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      if (int'(level) > peak)
        peak = int'(level);
      if (int'(level) >= DEPTH)
        full_cycles++;
      if (refused === 1'b1)
        refused_cycles++;
    end
  end

  always @(irec_tb.reports_due) begin
    $display("QUEUE %-14s peak %2d of %2d full %0d refused %0d", NAME, peak, DEPTH, full_cycles, refused_cycles);
  end

endmodule

// -----------------------------------------------------------------------------
// Next fetch against the staged load of the edge sums
// -----------------------------------------------------------------------------

module irec_fetch_clear_probe (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           fetch_start,
  input  logic                           fetch_pad,
  input  logic                           fetch_staged,
  input  logic                           reference_load
);

  // A staged job takes its fetched side's sums on the edge that ends the
  // cycle after stage E, as they stood before that edge. A fetch taken from
  // the pad of that job's fetch to stage E clears them before the load.
  bit load_pending = 1'b0;
  bit after_load   = 1'b0;
  int loads        = 0;
  int next_fetches = 0;
  int violations   = 0;

  always @(posedge clk) begin : observe
    if (reset_n !== 1'b1) begin
      load_pending = 1'b0;
      after_load   = 1'b0;
    end else begin
      if (after_load && fetch_start === 1'b1)
        next_fetches++;
      after_load = 1'b0;

      if (fetch_start === 1'b1 && reference_load === 1'b1) begin
        violations++;
        irec_tb.fail("fetch taken in stage E, which clears the fetched edge sums before the staged load");
      end
      else if (fetch_start === 1'b1 && load_pending) begin
        violations++;
        irec_tb.fail("fetch taken before stage E, which clears the fetched edge sums before the staged load");
      end

      if (fetch_pad === 1'b1 && fetch_staged === 1'b1)
        load_pending = 1'b1;
      if (reference_load === 1'b1) begin
        loads++;
        load_pending = 1'b0;
        after_load   = 1'b1;
      end
    end
  end

  always @(irec_tb.reports_due) begin
    $display("EDGE SUMS staged loads %0d, next fetch in the cycle after stage E %0d, early fetches %0d",
             loads, next_fetches, violations);
  end

endmodule

// -----------------------------------------------------------------------------
// Bound into the RTL
// -----------------------------------------------------------------------------

bind irec_window irec_index_probe #(
  .SPAN_SIZE (SPAN_SIZE)
) u_index_probe (.*);

bind irec_reconstruct irec_turnaround_probe u_turnaround_probe (.*);

bind irec_reconstruct irec_queue_probe #(
  .NAME  ("reconstruction"),
  .DEPTH (LB_DEPTH)
) u_queue_probe (
  .clk     (clk),
  .reset_n (reset_n),
  .level   (5'(lb_level)),
  .refused (lb_write_valid && !lb_write_ready)
);

bind irec_line_buffer irec_queue_probe #(
  .NAME  ("line_buffer"),
  .DEPTH (QUEUE_DEPTH)
) u_queue_probe (
  .clk     (clk),
  .reset_n (reset_n),
  .level   (count),
  .refused (lb_write_valid && !lb_write_ready)
);

bind irec_edge_sums irec_fetch_clear_probe u_fetch_clear_probe (.*);
