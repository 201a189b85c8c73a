// =============================================================================
// irec_tb.sv          Self-checking top-level testbench of irec
// =============================================================================

`timescale 1ns/1ps

module irec_tb;

  // ===========================================================================
  // Sizes and constants
  // ===========================================================================

  localparam int MAX_DESCRIPTORS  = 1 << 16;
  localparam int MAX_RESIDUALS    = 1 << 19;
  localparam int MAX_BEATS        = 1 << 19;
  localparam int MAX_CUS          = 1 << 16;
  localparam int MAX_PICTURES     = 1 << 12;
  localparam int STALL_CYCLES     = 40000;
  localparam int REG_TIMEOUT      = 400;
  localparam int TURNAROUND_LIMIT = 10;

  // Task code drives inputs this long after the clock edge, because a
  // non-blocking assignment outside an always block races with the design
  // in some simulators
  localparam realtime DRIVE_DELAY   = 0.05;
  localparam realtime REG_PERIOD_NS = 5.0;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONFIG     = 8'h04;
  localparam logic [7:0] ADDR_CONTROL    = 8'h08;
  localparam logic [7:0] ADDR_STATUS     = 8'h0C;
  localparam logic [7:0] ADDR_ERROR      = 8'h10;
  localparam logic [7:0] ADDR_TURNAROUND = 8'h14;
  localparam logic [7:0] ADDR_PICTURES   = 8'h18;
  localparam logic [7:0] ADDR_CUS        = 8'h1C;
  localparam logic [7:0] ADDR_SCRATCH    = 8'h20;

  localparam logic [31:0] ID_VALUE      = 32'h4952_4543;
  localparam logic [31:0] SCRATCH_RESET = 32'h5A5A_A5A5;

  localparam int ERROR_ILLEGAL_FIELD    = 0;
  localparam int ERROR_RESERVED_KIND    = 1;
  localparam int ERROR_MARKER           = 2;
  localparam int ERROR_PICTURE_MISMATCH = 3;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic          clk         = 1'b0;
  logic          rst_n       = 1'b0;
  logic          desc_valid  = 1'b0;
  wire           desc_ready;
  logic [63:0]   desc_data   = '0;
  logic          res_valid   = 1'b0;
  wire           res_ready;
  logic [127:0]  res_data    = '0;
  logic          res_first   = 1'b0;
  logic [3:0]    res_picture = '0;
  wire           rec_valid;
  logic          rec_ready   = 1'b0;
  wire  [95:0]   rec_data;
  logic          reg_clk     = 1'b0;
  logic          reg_rst_n   = 1'b0;
  logic          reg_req     = 1'b0;
  logic          reg_we      = 1'b0;
  logic [7:0]    reg_addr    = '0;
  logic [31:0]   reg_wdata   = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          scan_en     = 1'b0;
  logic [15:0]   scan_in     = '0;
  wire  [15:0]   scan_out;

  irec dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_first   (res_first),
    .res_picture (res_picture),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Options, clocks and random numbers
  // ===========================================================================

  real   period_ns = 0.888889;
  string test_name = "workload";
  string case_list = "";
  int    seed      = 1;
  longint max_cycles = 4000000;
  int    max_errors = 20;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts out of phase with clk to keep the two edges
  // apart at the start; they drift against each other afterwards.
  initial begin
    #1.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] seed_state(input int base, input int stream);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (base * 32'h0101_0101) ^ (stream * 32'h2545_F491);
    if (state == 0)
      state = 32'h1234_5678;
    void'(next_random(state));
    return state;
  endfunction

  logic [31:0] main_random = 32'h1;

  function automatic int random_below(input int limit);
    return int'(next_random(main_random) % limit);
  endfunction

  // ===========================================================================
  // Failures and the verdict
  // ===========================================================================

  int errors = 0;
  int checks = 0;

  // Probes bound into the RTL by the project's own runs print their tables
  // on this event, before the verdict
  event reports_due;
  bit   finishing = 1'b0;

  task automatic finish_bench();
    if (finishing)
      return;
    finishing = 1'b1;
    -> reports_due;
    #0.001;
    if (errors == 0 && checks == 0) begin
      errors++;
      $display("ERROR: the run made no check");
    end
    if (errors == 0) begin
      $display("%0d checks passed in %0d cycles", checks, cycle);
      $display("BENCH PASS");
    end
    else begin
      $error("%0d of %0d checks failed", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, wanted));
  endtask

  // ===========================================================================
  // Case memories
  // ===========================================================================

  logic [31:0]  meta_memory [0:3];
  logic [63:0]  desc_memory [0:MAX_DESCRIPTORS-1];
  logic [135:0] res_memory  [0:MAX_RESIDUALS-1];
  logic [95:0]  rec_memory  [0:MAX_BEATS-1];

  int desc_count;
  int res_count;
  int rec_count;
  string case_name = "";

  // CUs of the descriptor stream, in order
  int cu_count;
  int cu_desc    [0:MAX_CUS-1];
  int cu_picture [0:MAX_CUS-1];
  int cu_residual[0:MAX_CUS-1];

  // Picture starts of each stream
  int         desc_pictures;
  int         desc_picture_index  [0:MAX_PICTURES-1];
  logic [3:0] desc_picture_number [0:MAX_PICTURES-1];
  int         res_pictures;
  int         res_picture_index   [0:MAX_PICTURES-1];
  logic [3:0] res_picture_number  [0:MAX_PICTURES-1];

  // Expected CUs, as groups of consecutive lines of rec.hex
  int exp_count;
  int exp_start  [0:MAX_CUS-1];
  int exp_length [0:MAX_CUS-1];
  int exp_cu     [0:MAX_CUS-1];
  bit exp_first  [0:MAX_CUS-1];

  bit case_reserved_kind;
  bit case_illegal_field;

  // ---------------------------------------------------------------------------
  // Descriptor fields, with the replacements of illegal values
  // ---------------------------------------------------------------------------

  function automatic int field_log2_width(input logic [63:0] d);
    return (d[24:22] > 4) ? 4 : int'(d[24:22]);
  endfunction

  function automatic int field_log2_height(input logic [63:0] d);
    return (d[27:25] > 4) ? 4 : int'(d[27:25]);
  endfunction

  function automatic bit split_legal(input int log2_width, input int log2_height, input int split);
    int width;
    int height;
    width  = 4 << log2_width;
    height = 4 << log2_height;
    case (split)
      0:       return 1'b1;
      1, 3, 4: return height >= 16 && width < 4 * height;
      2, 5, 6: return width >= 16 && height < 4 * width;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int field_split(input logic [63:0] d);
    int split;
    split = int'(d[30:28]);
    return split_legal(field_log2_width(d), field_log2_height(d), split) ? split : 0;
  endfunction

  function automatic int part_of_job(input int split, input int job);
    case (split)
      0:       return 0;
      1, 2:    return job;
      3, 5:    return (job == 0) ? 0 : 1;
      default: return (job == 3) ? 1 : 0;
    endcase
  endfunction

  function automatic int raw_mode(input logic [63:0] d, input int part);
    case (part)
      0:       return int'(d[38:32]);
      1:       return int'(d[45:39]);
      2:       return int'(d[52:46]);
      default: return int'(d[59:53]);
    endcase
  endfunction

  function automatic int job_mode(input logic [63:0] d, input int job);
    int mode;
    mode = raw_mode(d, part_of_job(field_split(d), job));
    return (mode > 32) ? 0 : mode;
  endfunction

  function automatic bit mode_by_rows(input int mode);
    return mode <= 12 || (mode >= 18 && mode <= 23);
  endfunction

  function automatic bit descriptor_illegal(input logic [63:0] d);
    int split;
    int parts;
    bit illegal;
    illegal = 1'b0;
    if (d[63:62] == 2'd0) begin
      illegal = d[10:0] == 0 || d[10:0] > 1920 || d[21:11] == 0;
    end
    else if (d[63:62] == 2'd1) begin
      split = int'(d[30:28]);
      if (d[24:22] > 4 || d[27:25] > 4)
        illegal = 1'b1;
      if (!split_legal(field_log2_width(d), field_log2_height(d), split))
        illegal = 1'b1;
      split = field_split(d);
      parts = (split == 0) ? 1 : (split <= 2) ? 4 : 2;
      for (int part = 0; part < parts; part++)
        if (raw_mode(d, part) > 32)
          illegal = 1'b1;
      if (split != 0 && d[31])
        illegal = 1'b1;
    end
    return illegal;
  endfunction

  function automatic int cu_beats(input logic [63:0] d);
    return ((4 << field_log2_width(d)) * (4 << field_log2_height(d))) / 8;
  endfunction

  // Whether rec.hex holds the CU's positions in raster order from a line.
  // Jobs 4 samples wide send beats of two half rows.
  function automatic bit cu_matches(input logic [63:0] d, input int first_beat);
    int width;
    int height;
    int split;
    int beat;
    bit narrow;
    logic [12:0] key;
    width  = 4 << field_log2_width(d);
    height = 4 << field_log2_height(d);
    split  = field_split(d);
    narrow = width == 4 || (width == 16 && split != 0 && split != 1 && split != 3 && split != 4);
    beat   = first_beat;
    for (int row = 0; row < height; row += narrow ? 2 : 1) begin
      for (int column = 0; column < width; column += narrow ? 4 : 8) begin
        key = {narrow, 7'(int'({d[15:11], 2'b00}) + row), 5'(int'(d[4:0]) + column / 4)};
        if (beat >= rec_count || rec_memory[beat][92:80] != key)
          return 1'b0;
        beat++;
      end
    end
    return 1'b1;
  endfunction

  // Job of a beat, from its tag and its CU
  function automatic int beat_job(input logic [63:0] d, input logic [15:0] tag);
    int split;
    int width;
    int height;
    int column;
    int row;
    split  = field_split(d);
    width  = 4 << field_log2_width(d);
    height = 4 << field_log2_height(d);
    column = int'(tag[4:0]) * 4 - int'(d[4:0]) * 4;
    row    = int'(tag[11:5]) - int'({d[15:11], 2'b00});
    case (split)
      0:       return 0;
      1, 3, 4: return row / (height / 4);
      default: return column / (width / 4);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  int pos_owner [0:8191];
  int pos_beat  [0:8191];
  int pos_seen  [0:8191];

  task automatic load_case(input string name);
    string folder;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    foreach (meta_memory[i])
      meta_memory[i] = '1;
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "desc.hex"}) ||
        !file_exists({folder, "res.hex"}) || !file_exists({folder, "rec.hex"})) begin
      fail({"case ", name, " is missing or incomplete"});
      finish_bench();
    end
    $readmemh({folder, "meta.hex"}, meta_memory);
    desc_count = int'(meta_memory[0]);
    res_count  = int'(meta_memory[1]);
    rec_count  = int'(meta_memory[2]);
    if (meta_memory[3] === '1 || desc_count > MAX_DESCRIPTORS || res_count >= MAX_RESIDUALS ||
        rec_count > MAX_BEATS || desc_count <= 0) begin
      fail({"case ", name, ": meta.hex is unreadable or too large for the bench"});
      finish_bench();
    end

    // Sentinels show files shorter than meta.hex says. No legal line is all
    // ones: res_first and tag bit 15 are never set that way.
    desc_memory[desc_count - 1] = '1;
    if (res_count > 0)
      res_memory[res_count - 1] = '1;
    if (rec_count > 0)
      rec_memory[rec_count - 1] = '1;
    $readmemh({folder, "desc.hex"}, desc_memory, 0, desc_count - 1);
    if (res_count > 0)
      $readmemh({folder, "res.hex"}, res_memory, 0, res_count - 1);
    if (rec_count > 0)
      $readmemh({folder, "rec.hex"}, rec_memory, 0, rec_count - 1);
    if ($isunknown(desc_memory[desc_count - 1]) || desc_memory[desc_count - 1] === '1 ||
        (res_count > 0 && (res_memory[res_count - 1] === '1 || $isunknown(res_memory[res_count - 1]))) ||
        (rec_count > 0 && (rec_memory[rec_count - 1] === '1 || $isunknown(rec_memory[rec_count - 1])))) begin
      fail({"case ", name, ": a file is shorter than meta.hex states"});
      finish_bench();
    end
    index_case();
  endtask

  // Walks the streams of the loaded case and groups rec.hex into CUs
  task automatic index_case();
    int    beat;
    int    cu;
    int    key;
    string name;
    logic [63:0] d;
    name = case_name;

    // Descriptor stream
    cu_count           = 0;
    desc_pictures      = 0;
    case_reserved_kind = 1'b0;
    case_illegal_field = 1'b0;
    for (int i = 0; i < desc_count; i++) begin
      d = desc_memory[i];
      if (descriptor_illegal(d))
        case_illegal_field = 1'b1;
      case (d[63:62])
        2'd0: begin
          desc_picture_index[desc_pictures]  = i;
          desc_picture_number[desc_pictures] = d[25:22];
          desc_pictures++;
        end
        2'd1: begin
          cu_desc[cu_count]    = i;
          cu_picture[cu_count] = desc_pictures - 1;
          cu_count++;
        end
        default:
          case_reserved_kind = 1'b1;
      endcase
    end

    // Residual stream
    res_pictures = 0;
    for (int i = 0; i < res_count; i++) begin
      if (res_memory[i][132]) begin
        res_picture_index[res_pictures]  = i;
        res_picture_number[res_pictures] = res_memory[i][131:128];
        res_pictures++;
      end
    end

    // First residual beat of every CU, valid for cases without stream faults
    for (int k = 0; k < cu_count; k++) begin
      if (k == 0 || cu_picture[k] != cu_picture[k - 1])
        cu_residual[k] = (cu_picture[k] >= 0 && cu_picture[k] < res_pictures) ? res_picture_index[cu_picture[k]] : 0;
      else
        cu_residual[k] = cu_residual[k - 1] + cu_beats(desc_memory[cu_desc[k - 1]]);
    end

    // Expected output, matched to the CUs that it covers. A CU that the
    // reference dropped is skipped.
    exp_count = 0;
    beat      = 0;
    cu        = 0;
    while (beat < rec_count && cu < cu_count) begin
      d = desc_memory[cu_desc[cu]];
      if (cu_matches(d, beat)) begin
        exp_start[exp_count]  = beat;
        exp_length[exp_count] = cu_beats(d);
        exp_cu[exp_count]     = cu;
        exp_first[exp_count]  = 1'b0;
        for (int j = beat; j < beat + cu_beats(d); j++)
          if (rec_memory[j][94])
            exp_first[exp_count] = 1'b1;
        exp_count++;
        beat += cu_beats(d);
      end
      cu++;
    end
    if (beat != rec_count) begin
      fail($sformatf("case %s: rec.hex line %0d does not start a CU of desc.hex", name, beat + 2));
      finish_bench();
    end

    // Every position of a CU must appear exactly once in rec.hex
    foreach (pos_owner[i]) begin
      pos_owner[i] = 0;
      pos_seen[i]  = 0;
    end
    for (int k = 0; k < exp_count; k++) begin
      for (int j = exp_start[k]; j < exp_start[k] + exp_length[k]; j++) begin
        key = int'(rec_memory[j][92:80]);
        if (pos_owner[key] == k + 1) begin
          fail($sformatf("case %s: rec.hex repeats a position in CU %0d", name, k));
          finish_bench();
        end
        pos_owner[key] = k + 1;
      end
    end
    foreach (pos_owner[i])
      pos_owner[i] = 0;

    $display("case %s: %0d descriptors, %0d CUs expected of %0d, %0d residual beats, %0d output beats, %0d pictures",
             name, desc_count, exp_count, cu_count, res_count, rec_count, desc_pictures);
  endtask

  // Cuts the loaded case after its first pictures
  task automatic keep_pictures(input int pictures);
    int kept;
    if (pictures >= desc_pictures || pictures >= res_pictures)
      return;
    desc_count    = desc_picture_index[pictures];
    res_count     = res_picture_index[pictures];
    desc_pictures = pictures;
    res_pictures  = pictures;
    kept = 0;
    while (kept < exp_count && cu_picture[exp_cu[kept]] < pictures)
      kept++;
    if (kept < exp_count)
      rec_count = exp_start[kept];
    exp_count = kept;
  endtask

  // Cuts the loaded case before its first CU below the given CTU rows. The
  // CUs before the cut do not depend on those after it, and a picture that
  // is left unfinished ends at the next picture start.
  task automatic keep_ctu_rows(input int rows);
    int cut;
    int kept;
    cut = 0;
    while (cut < cu_count && int'(desc_memory[cu_desc[cut]][21:11]) < rows * 32)
      cut++;
    if (cut >= cu_count)
      return;
    desc_count = cu_desc[cut];
    res_count  = cu_residual[cut];
    kept = 0;
    while (kept < exp_count && exp_cu[kept] < cut)
      kept++;
    if (kept < exp_count)
      rec_count = exp_start[kept];
    exp_count = kept;
    cu_count  = cut;
    $display("case %s cut to its first %0d CTU rows: %0d CUs, %0d residual beats", case_name, rows, cut, res_count);
  endtask

  // Expected CUs from a given one that carry the first-of-picture bit
  function automatic int expected_first_bits(input int first_cu);
    int count;
    count = 0;
    for (int k = first_cu; k < exp_count; k++)
      if (exp_first[k])
        count++;
    return count;
  endfunction

  // Whether the expected CUs hold one of the given size and mode
  function automatic bit case_holds(input int log2_width, input int log2_height, input int mode);
    logic [63:0] d;
    for (int k = 0; k < exp_count; k++) begin
      d = desc_memory[cu_desc[exp_cu[k]]];
      if (field_log2_width(d) == log2_width && field_log2_height(d) == log2_height && field_split(d) == 0 &&
          job_mode(d, 0) == mode)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Core clock bookkeeping and reset rules
  // ===========================================================================

  longint cycle             = 0;
  longint a0_cycle          = -1;
  longint c0_cycle          = -1;
  realtime c0_time          = 0;
  realtime c0_plus4_time    = 0;
  realtime a0_time          = 0;
  logic [4:0] rst_history   = 5'b11111;
  longint progress_cycle    = 0;
  bit     core_started      = 1'b0;
  bit     rec_valid_last    = 1'b0;
  logic [95:0] rec_data_last = '0;

  // The ports are registered, so the first edge that samples rst_n low may
  // still show a ready or valid from before. From the next edge on they are
  // low, up to edge C0+4, the stated first transfer after the reset.
  always @(posedge clk) begin : core_monitor
    cycle <= cycle + 1;
    rst_history <= {rst_history[3:0], rst_n};
    if (rst_n === 1'b0 && rst_history[0] !== 1'b0) begin
      a0_cycle <= cycle;
      a0_time  = $realtime;
    end
    if (rst_n === 1'b1 && rst_history[0] === 1'b0) begin
      c0_cycle     <= cycle;
      c0_time      = $realtime;
      core_started = 1'b1;
    end
    if (c0_cycle >= 0 && cycle == c0_cycle + 4)
      c0_plus4_time = $realtime;

    if (rst_history[3:0] !== 4'b1111) begin
      if (desc_ready === 1'b1)
        fail("desc_ready is high between the edge after rst_n fell and edge C0+4");
      if (res_ready === 1'b1)
        fail("res_ready is high between the edge after rst_n fell and edge C0+4");
      if (rec_valid === 1'b1)
        fail("rec_valid is high between the edge after rst_n fell and edge C0+4");
    end
    if (c0_cycle >= 0 && cycle == c0_cycle + 4 && rec_valid === 1'b1)
      fail("rec_valid is high at edge C0+4");

    if (core_started && rst_history[3:0] === 4'b1111 && rst_n === 1'b1) begin
      if (scan_out !== 16'h0000)
        fail("scan_out is not 0 in functional mode");
      if (desc_ready !== 1'b0 && desc_ready !== 1'b1)
        fail("desc_ready is unknown after reset");
      if (res_ready !== 1'b0 && res_ready !== 1'b1)
        fail("res_ready is unknown after reset");
      if (rec_valid !== 1'b0 && rec_valid !== 1'b1)
        fail("rec_valid is unknown after reset");

      // The block as a source keeps an offered beat until it is taken
      if (rec_valid_last && rec_valid !== 1'b1)
        fail("rec_valid fell before its beat was taken");
      else if (rec_valid_last && rec_data !== rec_data_last)
        fail("rec_data changed before its beat was taken");
    end
    rec_valid_last = rst_n === 1'b1 && rst_history[3:0] === 4'b1111 && rec_valid === 1'b1 && rec_ready !== 1'b1;
    rec_data_last  = rec_data;

    if (cycle - progress_cycle > STALL_CYCLES) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", STALL_CYCLES));
      finish_bench();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_bench();
    end
  end

  // ===========================================================================
  // Stream drivers
  // ===========================================================================

  int     desc_pos          = 0;
  int     desc_end          = 0;
  int     desc_hold         = 32'h7FFF_FFFF;
  longint desc_start_cycle  = 0;
  int     desc_gap_percent  = 0;
  int     desc_gap_left     = 0;
  longint desc_first_cycle  = -1;
  logic [31:0] desc_random  = 32'h1;

  int     res_pos           = 0;
  int     res_end           = 0;
  int     res_hold          = 32'h7FFF_FFFF;
  longint res_start_cycle   = 0;
  int     res_gap_percent   = 0;
  int     res_gap_left      = 0;
  longint res_first_cycle   = -1;
  longint res_taken_cycle [0:MAX_RESIDUALS-1];
  logic [31:0] res_random   = 32'h1;

  bit     rec_ready_high    = 1'b1;
  int     rec_drop_percent  = 0;
  int     rec_drop_left     = 0;
  logic [31:0] rec_random   = 32'h1;

  bit     junk_when_idle    = 1'b0;

  // Directed stall of rec_ready from the offer of one beat
  bit     rec_stall_armed   = 1'b0;
  int     rec_stall_cu      = 0;
  int     rec_stall_beat    = 0;
  int     rec_stall_length  = 0;
  int     rec_stall_left    = 0;

  always @(posedge clk) begin : desc_driver
    int  pos;
    bit  taken;
    pos   = desc_pos;
    taken = desc_valid && desc_ready === 1'b1;
    if (taken) begin
      pos++;
      progress_cycle = cycle;
      if (desc_first_cycle < 0)
        desc_first_cycle = cycle;
    end
    if (!desc_valid || taken) begin
      if (desc_gap_left > 0)
        desc_gap_left--;
      else if (desc_gap_percent > 0 && next_random(desc_random) % 100 < desc_gap_percent)
        desc_gap_left = 1 + next_random(desc_random) % 6;
      if (pos < desc_end && pos < desc_hold && cycle + 1 >= desc_start_cycle && desc_gap_left == 0) begin
        desc_valid <= 1'b1;
        desc_data  <= desc_memory[pos];
      end
      else begin
        desc_valid <= 1'b0;
        if (junk_when_idle)
          desc_data <= {next_random(desc_random), next_random(desc_random)};
      end
    end
    if (pos != desc_pos)
      desc_pos <= pos;
  end

  always @(posedge clk) begin : res_driver
    int  pos;
    bit  taken;
    pos   = res_pos;
    taken = res_valid && res_ready === 1'b1;
    if (taken) begin
      res_taken_cycle[pos] = cycle;
      pos++;
      progress_cycle = cycle;
      if (res_first_cycle < 0)
        res_first_cycle = cycle;
    end
    if (!res_valid || taken) begin
      if (res_gap_left > 0)
        res_gap_left--;
      else if (res_gap_percent > 0 && next_random(res_random) % 100 < res_gap_percent)
        res_gap_left = 1 + next_random(res_random) % 6;
      if (pos < res_end && pos < res_hold && cycle + 1 >= res_start_cycle && res_gap_left == 0) begin
        res_valid   <= 1'b1;
        res_first   <= res_memory[pos][132];
        res_picture <= res_memory[pos][131:128];
        res_data    <= res_memory[pos][127:0];
      end
      else begin
        res_valid <= 1'b0;
        if (junk_when_idle) begin
          res_first   <= next_random(res_random) % 2 == 0;
          res_picture <= next_random(res_random) % 16;
          res_data    <= {next_random(res_random), next_random(res_random),
                          next_random(res_random), next_random(res_random)};
        end
      end
    end
    if (pos != res_pos)
      res_pos <= pos;
  end

  // Drops of up to 40 cycles cover a stall across a job boundary that is
  // longer than the turnaround itself.
  always @(posedge clk) begin : rec_driver
    if (rec_stall_left > 0) begin
      rec_stall_left--;
      rec_ready <= 1'b0;
    end
    else if (rec_drop_percent == 0) begin
      rec_ready <= rec_ready_high;
    end
    else if (rec_drop_left > 0) begin
      rec_drop_left--;
      rec_ready <= 1'b0;
    end
    else if (next_random(rec_random) % 100 < rec_drop_percent) begin
      rec_drop_left = next_random(rec_random) % 40;
      rec_ready <= 1'b0;
    end
    else begin
      rec_ready <= 1'b1;
    end
  end

  // ===========================================================================
  // Output checker
  // ===========================================================================

  int     out_cu;
  int     out_beats;
  int     out_job;
  int     out_cus_done;
  int     out_beats_done;
  int     first_bits          = 0;
  bit     realign_on_reset    = 1'b1;
  bit     expect_mismatch     = 1'b0;
  bit     measure             = 1'b0;
  longint out_cu_first_cycle;
  longint job_first_cycle [0:3];
  longint job_last_cycle  [0:3];
  int     job_last_row    [0:3];
  bit     job_in_order    [0:3];
  longint last_beat_cycle = -1;
  int     cu32_cycles     = -1;
  int     dt16_cycles     = -1;
  int     port_turnaround = -1;
  int     port_pairs      = 0;

  // Gaps at the port by kind of job change, between jobs whose rows leave
  // in computation order and whose residuals were taken well ahead
  localparam int GAP_KINDS = 4;
  string  gap_name  [GAP_KINDS] = '{"within_cu", "angular_to_smooth", "cu_to_cu", "picture_to_picture"};
  int     gap_pairs [GAP_KINDS] = '{default: 0};
  int     gap_min   [GAP_KINDS] = '{default: 1 << 30};
  int     gap_max   [GAP_KINDS] = '{default: -1};
  longint previous_cu_end    = -1;
  bit     previous_cu_rows   = 1'b0;

  task automatic note_gap(input int kind, input int gap);
    gap_pairs[kind]++;
    if (gap < gap_min[kind])
      gap_min[kind] = gap;
    if (gap > gap_max[kind])
      gap_max[kind] = gap;
  endtask

  task automatic open_cu(input int index);
    int key;
    out_cu    = index;
    out_beats = 0;
    out_job   = 0;
    for (int j = 0; j < 4; j++) begin
      job_first_cycle[j] = -1;
      job_last_cycle[j]  = -1;
      job_last_row[j]    = -1;
      job_in_order[j]    = 1'b1;
    end
    if (index < exp_count) begin
      for (int j = exp_start[index]; j < exp_start[index] + exp_length[index]; j++) begin
        key = int'(rec_memory[j][92:80]);
        pos_owner[key] = index + 1;
        pos_beat[key]  = j;
        pos_seen[key]  = 0;
      end
    end
  endtask

  // Picture boundary at which both streams meet again after a core reset,
  // with the picture-number rule of the interface. Returns the descriptor
  // picture, or -1 when the case has none left.
  function automatic int realign_picture(input int desc_index, input int res_index, output bit mismatch);
    int pd;
    int pr;
    int difference;
    mismatch = 1'b0;
    pd = 0;
    while (pd < desc_pictures && desc_picture_index[pd] < desc_index)
      pd++;
    pr = 0;
    while (pr < res_pictures && res_picture_index[pr] < res_index)
      pr++;
    while (pd < desc_pictures && pr < res_pictures && desc_picture_number[pd] != res_picture_number[pr]) begin
      mismatch   = 1'b1;
      difference = (int'(desc_picture_number[pd]) - int'(res_picture_number[pr])) & 15;
      if (difference >= 8)
        pd++;
      else
        pr++;
    end
    if (pd >= desc_pictures || pr >= res_pictures)
      return -1;
    return pd;
  endfunction

  int realigned_picture = -1;

  task automatic realign_output();
    int  picture;
    int  index;
    bit  mismatch;
    picture = realign_picture(desc_pos, res_pos, mismatch);
    expect_mismatch = expect_mismatch | mismatch;
    realigned_picture = picture;
    index = exp_count;
    if (picture >= 0) begin
      index = 0;
      while (index < exp_count && cu_picture[exp_cu[index]] < picture)
        index++;
    end
    if (index != out_cu || out_beats != 0)
      $display("realigned at %0.3f ns: descriptor picture %0d, expected CU %0d%s", $realtime, picture, index,
               mismatch ? ", picture numbers differ" : "");
    open_cu(index);
  endtask

  task automatic close_cu();
    logic [63:0] d;
    int span;
    int gap;
    int residual;
    int last_job;
    d    = desc_memory[cu_desc[exp_cu[out_cu]]];
    span = int'(last_beat_cycle - out_cu_first_cycle) + 1;
    if (measure) begin
      if (field_log2_width(d) == 3 && field_log2_height(d) == 3 && field_split(d) == 0 && span > cu32_cycles)
        cu32_cycles = span;
      if (field_log2_width(d) == 2 && field_log2_height(d) == 2 && field_split(d) == 1 && span > dt16_cycles)
        dt16_cycles = span;

      // Turnaround seen at the port, between jobs whose rows leave in
      // computation order. A pair counts only when the second job's
      // residuals were all taken 64 cycles before the first job ended, so
      // that no wait for residuals lies in the gap.
      if (field_split(d) != 0) begin
        for (int j = 0; j < 3; j++) begin
          residual = cu_residual[exp_cu[out_cu]] + (j + 2) * (exp_length[out_cu] / 4) - 1;
          if (mode_by_rows(job_mode(d, j)) && mode_by_rows(job_mode(d, j + 1)) &&
              job_in_order[j] && job_in_order[j + 1] &&
              res_taken_cycle[residual] + 64 <= job_last_cycle[j]) begin
            gap = int'(job_first_cycle[j + 1] - job_last_cycle[j]);
            port_pairs++;
            if (gap > port_turnaround)
              port_turnaround = gap;
            note_gap((job_mode(d, j) >= 3 && job_mode(d, j + 1) <= 2) ? 1 : 0, gap);
          end
        end
      end
      last_job         = (field_split(d) != 0) ? 3 : 0;
      previous_cu_end  = job_last_cycle[last_job];
      previous_cu_rows = mode_by_rows(job_mode(d, last_job)) && job_in_order[last_job];
    end
    out_cus_done++;
    open_cu(out_cu + 1);
  endtask

  always @(posedge clk) begin : output_checker
    logic [15:0] tag;
    logic [63:0] d;
    int key;
    int beat;
    int job;
    int row;
    int residual;

    if (rst_n === 1'b1 && rst_history[0] === 1'b0 && realign_on_reset)
      realign_output();

    if (core_started && rec_valid === 1'b1 && rec_ready === 1'b1) begin
      progress_cycle  = cycle;
      last_beat_cycle = cycle;
      tag = rec_data[95:80];
      checks++;
      if ($isunknown(rec_data)) begin
        fail($sformatf("rec_data is unknown: %h", rec_data));
      end
      else if (out_cu >= exp_count) begin
        fail($sformatf("beat with tag 0x%04h after the last expected CU of case %s", tag, case_name));
      end
      else begin
        d   = desc_memory[cu_desc[exp_cu[out_cu]]];
        key = int'(tag[12:0]);
        if (pos_owner[key] != out_cu + 1) begin
          fail($sformatf("CU %0d of case %s: beat at x %0d, y %0d, shape %0d is not a position of this CU",
                         out_cu, case_name, tag[4:0], tag[11:5], tag[12]));
        end
        else if (pos_seen[key] == out_cu + 1) begin
          fail($sformatf("CU %0d of case %s: position x %0d, y %0d sent twice", out_cu, case_name, tag[4:0], tag[11:5]));
        end
        else begin
          pos_seen[key] = out_cu + 1;
          beat = pos_beat[key];
          if (rec_data[79:0] !== rec_memory[beat][79:0])
            fail($sformatf("CU %0d of case %s, x %0d, y %0d: samples %h, expected %h (rec.hex line %0d)",
                           out_cu, case_name, tag[4:0], tag[11:5], rec_data[79:0], rec_memory[beat][79:0], beat + 2));
        end
        if (tag[15] !== 1'b0)
          fail("tag bit 15 is set");
        if (tag[14] !== (out_beats == 0 && exp_first[out_cu]))
          fail($sformatf("CU %0d of case %s: first bit is %0d on beat %0d", out_cu, case_name, tag[14], out_beats));
        if (tag[14] === 1'b1)
          first_bits++;
        if (tag[13] !== (out_beats + 1 == exp_length[out_cu]))
          fail($sformatf("CU %0d of case %s: last bit is %0d on beat %0d of %0d", out_cu, case_name, tag[13],
                         out_beats + 1, exp_length[out_cu]));

        // Jobs leave in job order
        job = beat_job(d, tag);
        if (job < 0 || job > 3) begin
          fail("beat outside its CU");
          job = 0;
        end
        if (job < out_job)
          fail($sformatf("CU %0d of case %s: beat of job %0d after a beat of job %0d", out_cu, case_name, job, out_job));
        else
          out_job = job;
        row = int'(tag[11:5]) * 32 + int'(tag[4:0]);
        if (row < job_last_row[job])
          job_in_order[job] = 1'b0;
        job_last_row[job] = row;
        if (job_first_cycle[job] < 0)
          job_first_cycle[job] = cycle;
        job_last_cycle[job] = cycle;

        if (out_beats == 0) begin
          out_cu_first_cycle = cycle;
          residual = cu_residual[exp_cu[out_cu]] + exp_length[out_cu] / ((field_split(d) != 0) ? 4 : 1) - 1;
          if (measure && previous_cu_end >= 0 && previous_cu_rows && mode_by_rows(job_mode(d, 0)) &&
              residual < res_pos && res_taken_cycle[residual] + 64 <= previous_cu_end)
            note_gap(exp_first[out_cu] ? 3 : 2, int'(cycle - previous_cu_end));
        end
        out_beats++;
        out_beats_done++;
        if (out_beats == exp_length[out_cu])
          close_cu();
      end
    end
  end

  // The beat on the port is seen half a cycle before the edge that would
  // take it, so the stall starts in time to keep that beat waiting
  always @(negedge clk) begin : rec_stall_trigger
    if (rec_stall_armed && rec_valid === 1'b1 && out_cu == rec_stall_cu && out_beats == rec_stall_beat) begin
      rec_stall_armed = 1'b0;
      rec_stall_left  = rec_stall_length - 1;
      rec_ready       = 1'b0;
      $display("rec_ready low for %0d cycles from cycle %0d, at beat %0d of CU %0d", rec_stall_length, cycle,
               out_beats, out_cu);
    end
  end

  // ===========================================================================
  // Register port master
  // ===========================================================================

  logic [3:0] reg_rst_history = 4'b1111;
  int         reg_edges       = 0;
  bit         reg_access_open = 1'b0;
  int         reg_ack_rises   = 0;
  logic       reg_ack_last    = 1'b0;
  longint     reg_cycle       = 0;
  longint     r0_cycle        = -1;
  realtime    reg_ack_time    = 0;
  realtime    reg_req_time    = 0;

  always @(posedge reg_clk) begin : register_monitor
    reg_cycle <= reg_cycle + 1;
    reg_rst_history <= {reg_rst_history[2:0], reg_rst_n};
    if (reg_edges < 4)
      reg_edges <= reg_edges + 1;
    if (reg_rst_n === 1'b1 && reg_rst_history[0] === 1'b0)
      r0_cycle <= reg_cycle;

    // The history holds observed levels only from the fourth edge on, and
    // the flops may start in any state until the reset has acted.
    if (reg_edges >= 4 && reg_rst_history[2] === 1'b0 && reg_ack === 1'b1)
      fail("reg_ack is high three edges after reg_rst_n was low");
    if (reg_edges >= 4 && reg_ack === 1'b1 && reg_ack_last !== 1'b1 && reg_rst_history[0] === 1'b1) begin
      reg_ack_rises++;
      progress_cycle = cycle;
      if (!reg_access_open)
        fail("reg_ack rose with no access open");
    end
    reg_ack_last = reg_ack;
  end

  // Four-phase access. A register port reset during the access drops the
  // request, and the access is repeated once the reset is over, as a master
  // in the same reset domain would do.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int  waited;
    int  rises;
    bit  repeat_access;
    read_data = 'x;
    do begin
      repeat_access = 1'b0;
      @(posedge reg_clk);
      while (reg_rst_n !== 1'b1 || reg_rst_history[0] !== 1'b1)
        @(posedge reg_clk);
      #DRIVE_DELAY;
      reg_addr  = address;
      reg_we    = write;
      reg_wdata = write ? data : next_random(main_random);
      @(posedge reg_clk);
      #DRIVE_DELAY;
      reg_req = 1'b1;
      reg_access_open = 1'b1;
      rises = reg_ack_rises;
      @(posedge reg_clk);
      reg_req_time = $realtime;
      waited = 0;
      while (reg_ack !== 1'b1 && reg_rst_n === 1'b1 && waited < REG_TIMEOUT) begin
        @(posedge reg_clk);
        waited++;
      end
      if (reg_rst_n !== 1'b1) begin
        #DRIVE_DELAY;
        reg_req = 1'b0;
        repeat_access = 1'b1;
        while (reg_rst_n !== 1'b1)
          @(posedge reg_clk);
        @(posedge reg_clk);
        reg_access_open = 1'b0;
      end
      else if (waited >= REG_TIMEOUT) begin
        fail($sformatf("register access to 0x%02h not acknowledged", address));
        #DRIVE_DELAY;
        reg_req = 1'b0;
        reg_access_open = 1'b0;
        return;
      end
    end while (repeat_access);

    read_data    = reg_rdata;
    reg_ack_time = $realtime;
    #DRIVE_DELAY;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack === 1'b1 && !write && reg_rdata !== read_data)
        fail("reg_rdata changed while reg_ack was high");
    end while (reg_ack === 1'b1 && waited < REG_TIMEOUT);
    if (waited >= REG_TIMEOUT)
      fail("reg_ack did not fall after the request was dropped");
    reg_access_open = 1'b0;
    checks++;
    if (reg_ack_rises - rises != 1)
      fail($sformatf("register access to 0x%02h acknowledged %0d times", address, reg_ack_rises - rises));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    reg_read(address, value);
    expect_equal(what, value, wanted);
  endtask

  // ===========================================================================
  // Run helpers
  // ===========================================================================

  // Resets are driven just after an edge of their own clock
  task automatic core_reset(input int edges);
    @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b1;
  endtask

  task automatic register_port_reset(input int edges);
    @(posedge reg_clk);
    #DRIVE_DELAY;
    reg_rst_n = 1'b0;
    repeat (edges) @(posedge reg_clk);
    #DRIVE_DELAY;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core(input int edges);
    repeat (edges) @(posedge clk);
  endtask

  // Drivers start over on the loaded case; done between edges so that no
  // driver sees half of the change
  int start_cu = 0;

  task automatic start_streams(input longint start_cycle, input int picture = 0);
    @(negedge clk);
    desc_pos         = (picture > 0) ? desc_picture_index[picture] : 0;
    res_pos          = (picture > 0) ? res_picture_index[picture] : 0;
    desc_end         = desc_count;
    res_end          = res_count;
    desc_hold        = 32'h7FFF_FFFF;
    res_hold         = 32'h7FFF_FFFF;
    desc_start_cycle = start_cycle;
    res_start_cycle  = start_cycle;
    desc_first_cycle = -1;
    res_first_cycle  = -1;
    start_cu = 0;
    while (start_cu < exp_count && cu_picture[exp_cu[start_cu]] < picture)
      start_cu++;
    previous_cu_end = -1;
    open_cu(start_cu);
  endtask

  task automatic wait_case_done(input string what);
    longint limit;
    limit = cycle + 200000 + 40 * longint'(res_count + rec_count + desc_count);
    while ((out_cu < exp_count || desc_pos < desc_end || res_pos < res_end) && cycle < limit)
      @(posedge clk);
    if (out_cu < exp_count)
      fail($sformatf("%s: case %s stopped at CU %0d of %0d, beat %0d", what, case_name, out_cu, exp_count, out_beats));
    if (desc_pos < desc_end)
      fail($sformatf("%s: case %s left descriptors %0d to %0d untaken", what, case_name, desc_pos, desc_end - 1));
    if (res_pos < res_end)
      fail($sformatf("%s: case %s left residual beats %0d to %0d untaken", what, case_name, res_pos, res_end - 1));
    wait_core(64);
  endtask

  // Cases of one run follow each other on the streams without a reset
  int total_pictures;
  int total_cus;

  // Every picture that sends beats marks its first beat, also after a
  // picture that was abandoned
  task automatic check_first_bits(input string what, input int bits_earlier, input int first_cu);
    checks++;
    if (first_bits - bits_earlier != expected_first_bits(first_cu))
      fail($sformatf("%s: case %s sent %0d beats with the first bit for %0d pictures", what, case_name,
                     first_bits - bits_earlier, expected_first_bits(first_cu)));
  endtask

  task automatic run_case(input string name, input int ctu_rows = 0);
    int first_before;
    load_case(name);
    if (ctu_rows > 0)
      keep_ctu_rows(ctu_rows);
    first_before = first_bits;
    start_streams(cycle + 2);
    wait_case_done("run");
    check_first_bits("run", first_before, 0);
    total_pictures += desc_pictures;
    total_cus      += exp_count;
  endtask

  task automatic power_on_reset();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_core(24);
    fork
      register_port_reset(1);
      core_reset(1);
    join
    wait_core(8);
  endtask

  task automatic check_counts(input int pictures, input int cus);
    reg_expect(ADDR_PICTURES, pictures, "PICTURES");
    reg_expect(ADDR_CUS, cus, "CUS");
  endtask

  task automatic check_error(input logic [31:0] wanted, input logic [31:0] care);
    logic [31:0] value;
    reg_read(ADDR_ERROR, value);
    checks++;
    if ((value & care) !== (wanted & care))
      fail($sformatf("ERROR is 0x%0h, expected 0x%0h in the bits 0x%0h", value, wanted, care));
  endtask

  // ACTIVE may be either at the end of a case, the rest must be 0
  task automatic check_aligned(input string what);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    expect_equal({"STATUS ", what}, value & 32'hFFFF_FFFE, 32'h0);
  endtask

  function automatic logic [31:0] case_error_bits();
    return (case_illegal_field << ERROR_ILLEGAL_FIELD) | (case_reserved_kind << ERROR_RESERVED_KIND);
  endfunction

  // Case names separated by commas
  int    case_names_count;
  string case_names [0:15];

  task automatic split_case_list(input string defaults);
    string list;
    int    start;
    list = (case_list.len() > 0) ? case_list : defaults;
    case_names_count = 0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start && case_names_count < 16) begin
          case_names[case_names_count] = list.substr(start, i - 1);
          case_names_count++;
        end
        start = i + 1;
      end
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Sustained workload and its figures
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    logic [31:0] config_value;
    logic [31:0] turnaround;
    logic [31:0] after_clear;
    logic [31:0] directed;
    longint      first_cycle;
    int          lanes;
    int          ctu_rows;
    int          joined;
    real         rate;
    string       worst_case;

    split_case_list("sustained");
    ctu_rows = 0;
    void'($value$plusargs("ctu_rows=%d", ctu_rows));
    reg_read(ADDR_CONFIG, config_value);
    lanes = int'(config_value[3:0]);
    checks++;
    if (config_value[31:4] != 0 || (lanes != 4 && lanes != 8))
      fail($sformatf("CONFIG is 0x%08h, LANES must be 4 or 8", config_value));

    measure = 1'b1;
    first_cycle = -1;
    for (int i = 0; i < case_names_count; i++) begin
      run_case(case_names[i], ctu_rows);
      if (first_cycle < 0)
        first_cycle = desc_first_cycle;
    end
    measure = 1'b0;

    reg_read(ADDR_TURNAROUND, turnaround);
    check_error(0, 32'hF);
    check_counts(total_pictures, total_cus);

    $display("FIGURE lanes %0d", lanes);
    if (cu32_cycles < 0)
      fail("the workload has no 32x32 CU without a split");
    else
      $display("FIGURE cu32_cycles %0d", cu32_cycles);
    if (dt16_cycles < 0)
      fail("the workload has no 16x16 CU in four 16x4 parts");
    else
      $display("FIGURE dt16_cycles %0d", dt16_cycles);
    rate = real'(out_beats_done * 8) / real'(last_beat_cycle - first_cycle + 1);
    $display("FIGURE workload_samples_per_cycle %0.3f", rate);
    $display("turnaround at the output port, %0d job pairs by rows: largest %0d cycles; TURNAROUND.LAST %0d",
             port_pairs, port_turnaround, turnaround[7:0]);

    // With rec_ready high and residuals ahead nothing holds the loop, so the
    // monitor must have seen at least the gap at the port. With 4 lanes a
    // beat joins two segments, so the first beat of a job leaves one cycle
    // after R first holds the job and the port gap is one cycle longer.
    joined = (lanes == 4) ? 1 : 0;
    checks++;
    if (turnaround[23:16] < turnaround[7:0])
      fail("TURNAROUND.MAX is below TURNAROUND.LAST");
    if (port_pairs == 0)
      fail("the workload has no split CU with jobs computed by rows");
    else if (int'(turnaround[23:16]) + joined < port_turnaround && turnaround[23:16] != 255)
      fail($sformatf("TURNAROUND.MAX %0d is below the %0d cycles seen at the output port, less %0d",
                     turnaround[23:16], port_turnaround, joined));

    reg_write(ADDR_CONTROL, 32'h1);
    reg_read(ADDR_TURNAROUND, after_clear);
    expect_equal("TURNAROUND after CLEAR_MAX", after_clear, {16'h0, 8'h0, turnaround[7:0]});
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");

    // Directed case of the design's worst turnaround, chains of 4x4 jobs, in
    // two pictures so that the port also sees a picture change
    worst_case = "turnaround";
    void'($value$plusargs("turnaround_case=%s", worst_case));
    measure = 1'b1;
    run_case(worst_case);
    measure = 1'b0;
    reg_read(ADDR_TURNAROUND, directed);
    check_error(0, 32'hF);
    check_counts(total_pictures, total_cus);
    $display("turnaround case %s: TURNAROUND.MAX %0d, workload TURNAROUND.MAX %0d", worst_case, directed[23:16],
             turnaround[23:16]);
    checks++;
    if (directed[23:16] < turnaround[23:16])
      fail($sformatf("case %s does not reach the workload's largest turnaround", worst_case));

    for (int kind = 0; kind < GAP_KINDS; kind++)
      if (gap_pairs[kind] > 0)
        $display("TURNAROUND port %-18s pairs %5d min %3d max %3d", gap_name[kind], gap_pairs[kind],
                 gap_min[kind], gap_max[kind]);
    if (directed[23:16] > turnaround[23:16])
      turnaround[23:16] = directed[23:16];
    $display("FIGURE turnaround_cycles %0d", turnaround[23:16]);
    checks++;
    if (turnaround[23:16] > TURNAROUND_LIMIT)
      fail($sformatf("TURNAROUND.MAX is %0d, above the limit of %0d cycles", turnaround[23:16], TURNAROUND_LIMIT));
  endtask

  // ---------------------------------------------------------------------------
  // Cases streamed as they are: modes, splits, edges, illegal fields
  // ---------------------------------------------------------------------------

  // Shapes and modes of the cases run, for the review run
  bit [32:0] modes_at_64x64 = '0;
  bit        mode15_at_8x8  = 1'b0;

  // Stream faults inside a case make the final ERROR depend on the
  // realignment, so such a run states it with +error=HEX
  task automatic run_cases(input string defaults);
    logic [31:0] wanted;
    logic [31:0] stated;
    split_case_list(defaults);
    wanted = 0;
    for (int i = 0; i < case_names_count; i++) begin
      run_case(case_names[i]);
      wanted |= case_error_bits();
      for (int mode = 0; mode <= 32; mode++)
        if (case_holds(4, 4, mode))
          modes_at_64x64[mode] = 1'b1;
      if (case_holds(1, 1, 15))
        mode15_at_8x8 = 1'b1;
    end
    if ($value$plusargs("error=%h", stated))
      check_error(stated, 32'hFFFF_FFFF);
    else
      check_error(wanted, 32'hF);
    check_counts(total_pictures, total_cus);
    check_aligned("after the cases");
  endtask

  // The review cases must keep the failing cases of the design review: an
  // 8x8 CU in mode 15, and 64x64 CUs in every mode that reads both edges,
  // whose last line spans the widest window (mode 13 at row 63)
  task automatic run_review();
    run_cases("both_edges,corner,long_sides");
    checks++;
    if (!mode15_at_8x8)
      fail("the review cases hold no 8x8 CU in mode 15");
    for (int mode = 12; mode <= 24; mode++)
      if (!modes_at_64x64[mode])
        fail($sformatf("the review cases hold no 64x64 CU in mode %0d", mode));
  endtask

  // ---------------------------------------------------------------------------
  // Random and directed back-pressure
  // ---------------------------------------------------------------------------

  // Expected CUs of 16x16 in four 16x4 parts, every part computed by rows
  function automatic int next_row_split(input int from);
    logic [63:0] d;
    bit          rows;
    for (int k = from; k < exp_count; k++) begin
      d    = desc_memory[cu_desc[exp_cu[k]]];
      rows = 1'b1;
      for (int job = 0; job < 4; job++)
        rows = rows && mode_by_rows(job_mode(d, job));
      if (field_log2_width(d) == 2 && field_log2_height(d) == 2 && field_split(d) == 1 && rows)
        return k;
    end
    return -1;
  endfunction

  logic [31:0] paused_last [0:1];

  // The descriptors stop after each of two CUs in four 16x4 parts, and
  // TURNAROUND is read once the CU has left, so that LAST holds its switch
  // from job 2 to job 3.
  //
  // With stalls, rec_ready is held low at a job boundary of each CU. The
  // first stall is the design review's case, 20 cycles from the offer of
  // the last beat of job 2, and the output absorbs it without holding the
  // loop. The second holds the loop. It starts at the offer of the
  // third-last beat of job 0, so that the last one stays behind the two in
  // the port's skid buffer, and lasts while jobs 1 and 2 are computed, at
  // most 2 (S + 10) cycles for jobs of S segments, and 20 cycles more. The
  // output is then full, so job 3 waits to start for about 20 cycles, and a
  // monitor that counted them would read over 30.
  task automatic run_paused(input string name, input int lanes, input bit stalls);
    int pair_cu [0:1];
    int job_beats;
    int first_before;
    load_case(name);
    pair_cu[0] = next_row_split(0);
    pair_cu[1] = (pair_cu[0] < 0) ? -1 : next_row_split(pair_cu[0] + 1);
    if (pair_cu[1] < 0) begin
      fail({"case ", name, " holds fewer than two 16x16 CUs in four 16x4 parts computed by rows"});
      finish_bench();
    end

    first_before = first_bits;
    start_streams(cycle + 2);
    for (int i = 0; i < 2; i++) begin
      desc_hold = cu_desc[exp_cu[pair_cu[i]]] + 1;
      if (stalls) begin
        job_beats        = exp_length[pair_cu[i]] / 4;
        rec_stall_cu     = pair_cu[i];
        rec_stall_beat   = (i == 0) ? 3 * job_beats - 1 : job_beats - 3;
        rec_stall_length = (i == 0) ? 20 : 2 * (64 / lanes + 10) + 20;
        rec_stall_armed  = 1'b1;
      end
      while (out_cu <= pair_cu[i])
        @(posedge clk);
      if (stalls) begin
        checks++;
        if (rec_stall_armed)
          fail($sformatf("the stall in CU %0d of case %s did not start", pair_cu[i], name));
        rec_stall_armed = 1'b0;
      end
      reg_read(ADDR_TURNAROUND, paused_last[i]);
      @(negedge clk);
    end
    desc_hold = 32'h7FFF_FFFF;
    wait_case_done("paused run");
    check_first_bits("paused run", first_before, 0);
    total_pictures += desc_pictures;
    total_cus      += exp_count;
  endtask

  // The case runs freely, under random stalls, and under the directed
  // stalls above. The monitor leaves stalls out, so under random stalls its
  // largest count may grow only by the two cycles that the sequencer can
  // spend on a job switch, and under directed stalls every count stays as
  // it was without them.
  task automatic run_backpressure();
    logic [31:0] config_value;
    logic [31:0] free_first;
    logic [31:0] free_count;
    logic [31:0] stalled_count;
    logic [31:0] directed_count;
    logic [31:0] free_last [0:1];
    int          lanes;
    split_case_list("writeback");
    reg_read(ADDR_CONFIG, config_value);
    lanes = (config_value[3:0] == 4'd8) ? 8 : 4;

    // Free
    run_paused(case_names[0], lanes, 1'b0);
    free_last = paused_last;
    reg_read(ADDR_TURNAROUND, free_first);
    for (int i = 1; i < case_names_count; i++)
      run_case(case_names[i]);
    reg_read(ADDR_TURNAROUND, free_count);
    reg_write(ADDR_CONTROL, 32'h1);

    // Random stalls
    desc_random      = seed_state(seed, 1);
    res_random       = seed_state(seed, 2);
    rec_random       = seed_state(seed, 3);
    desc_gap_percent = 20;
    res_gap_percent  = 15;
    rec_drop_percent = 8;
    junk_when_idle   = 1'b1;
    for (int i = 0; i < case_names_count; i++)
      run_case(case_names[i]);
    desc_gap_percent = 0;
    res_gap_percent  = 0;
    rec_drop_percent = 0;

    reg_read(ADDR_TURNAROUND, stalled_count);
    $display("TURNAROUND.MAX %0d without stalls, %0d with stalls", free_count[23:16], stalled_count[23:16]);
    checks++;
    if (stalled_count[23:16] > free_count[23:16] + 2)
      fail("the turnaround monitor counted stall cycles");

    // Directed stalls at job boundaries
    reg_write(ADDR_CONTROL, 32'h1);
    run_paused(case_names[0], lanes, 1'b1);
    reg_read(ADDR_TURNAROUND, directed_count);
    for (int i = 0; i < 2; i++) begin
      $display("TURNAROUND.LAST %0d without stalls, %0d with a %0d-cycle stall", free_last[i][7:0],
               paused_last[i][7:0], (i == 0) ? 20 : 2 * (64 / lanes + 10) + 20);
      checks++;
      if (paused_last[i][7:0] > TURNAROUND_LIMIT || paused_last[i][7:0] != free_last[i][7:0])
        fail($sformatf("TURNAROUND.LAST is %0d after a stall at a job boundary, %0d without it",
                       paused_last[i][7:0], free_last[i][7:0]));
    end
    $display("TURNAROUND.MAX %0d without stalls, %0d with directed stalls", free_first[23:16],
             directed_count[23:16]);
    checks++;
    if (directed_count[23:16] > TURNAROUND_LIMIT || directed_count[23:16] != free_first[23:16])
      fail($sformatf("TURNAROUND.MAX is %0d with directed stalls, %0d without them", directed_count[23:16],
                     free_first[23:16]));
    check_error(0, 32'hF);
    check_counts(total_pictures, total_cus);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  // Pictures 1 to 3 of the case, whose numbers wrap from 15 to 0
  task automatic run_core_reset();
    int target;
    int edges;
    int last_cu;
    int span;
    split_case_list("pictures");
    load_case(case_names[0]);
    keep_pictures(4);
    reg_write(ADDR_SCRATCH, 32'h1234_5678);
    expect_mismatch = 1'b0;
    start_streams(cycle + 2, 1);

    // Reset once a third to two thirds of the CUs before the last picture
    // have left, with both streams still offering, so that the streams
    // meet again at a later picture
    last_cu = start_cu;
    while (last_cu < exp_count && cu_picture[exp_cu[last_cu]] < desc_pictures - 1)
      last_cu++;
    span   = last_cu - start_cu;
    target = start_cu + span / 3 + random_below(span / 3 + 1);
    while (out_cu < target)
      @(posedge clk);
    wait_core(random_below(64));
    edges = 1 + random_below(20);
    $display("core reset of %0d cycles at CU %0d, beat %0d, descriptor %0d, residual beat %0d",
             edges, out_cu, out_beats, desc_pos, res_pos);
    core_reset(edges);
    wait_case_done("core reset");

    check_error(expect_mismatch << ERROR_PICTURE_MISMATCH, 32'hF);
    reg_expect(ADDR_SCRATCH, SCRATCH_RESET, "SCRATCH after a core reset");
    if (realigned_picture >= 0)
      check_aligned("after realignment");
  endtask

  // ---------------------------------------------------------------------------
  // Register port reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic run_register_reset();
    logic [31:0] value;
    logic [31:0] pictures;
    int round;
    split_case_list("pictures");
    load_case(case_names[0]);
    keep_pictures(3);
    reg_write(ADDR_SCRATCH, 32'hC001_D00D);
    start_streams(cycle + 2);

    round = 0;
    while (out_cu < exp_count && round < 12) begin
      value = 32'h0BAD_0000 + round;
      reg_write(ADDR_SCRATCH, value);
      register_port_reset(1 + random_below(4));
      reg_expect(ADDR_SCRATCH, value, "SCRATCH after a register port reset");

      // Reset in the middle of an access; the access is repeated
      fork
        reg_read(ADDR_SCRATCH, value);
        begin
          repeat (1 + random_below(8)) @(posedge reg_clk);
          register_port_reset(1 + random_below(3));
        end
      join
      expect_equal("SCRATCH read across a register port reset", value, 32'h0BAD_0000 + round);
      reg_read(ADDR_PICTURES, pictures);
      checks++;
      if (pictures > desc_pictures)
        fail("PICTURES counts more than the case holds");
      round++;
    end
    wait_case_done("register port reset");
    check_error(case_error_bits(), 32'hF);
    check_counts(desc_pictures, exp_count);
  endtask

  // ---------------------------------------------------------------------------
  // First transfers after each reset and core resets across register accesses
  // ---------------------------------------------------------------------------

  task automatic expect_first_transfers(input string what);
    checks++;
    if (desc_first_cycle != c0_cycle + 4)
      fail($sformatf("%s: first descriptor taken at edge C0+%0d, expected C0+4", what, desc_first_cycle - c0_cycle));
    if (res_first_cycle != c0_cycle + 4)
      fail($sformatf("%s: first residual beat taken at edge C0+%0d, expected C0+4", what, res_first_cycle - c0_cycle));
  endtask

  // Offer the case so that it meets edge C0+4 of a reset released now
  task automatic release_core_and_offer(input int edges_low);
    longint c0;
    @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b0;
    repeat (edges_low) @(posedge clk);
    c0 = cycle + 1;
    #DRIVE_DELAY;
    rst_n = 1'b1;
    @(negedge clk);
    desc_pos         = 0;
    res_pos          = 0;
    desc_end         = desc_count;
    res_end          = res_count;
    desc_start_cycle = c0 + 4;
    res_start_cycle  = c0 + 4;
    desc_first_cycle = -1;
    res_first_cycle  = -1;
  endtask

  task automatic reset_step_trial(input bit write, input int edges, input int offset,
                                  inout int outcome_last, input logic [31:0] value);
    logic [31:0] seen;
    logic [31:0] after;
    realtime     ack_time;
    realtime     req_time;
    realtime     reset_start;
    realtime     reset_release;
    bit          served_after;

    if (!write)
      reg_write(ADDR_SCRATCH, value);
    @(posedge reg_clk);
    fork
      begin
        reg_access(write, ADDR_SCRATCH, value, seen);
        ack_time = reg_ack_time;
        req_time = reg_req_time;
      end
      begin
        wait_core(offset);
        core_reset(edges);
        @(posedge clk);
        reset_start   = a0_time;
        reset_release = c0_time;
      end
    join
    wait_core(12);
    if (write)
      reg_read(ADDR_SCRATCH, after);

    // The access took effect after the reset when the written value
    // survived, or when the read returned the reset value
    checks++;
    if (write) begin
      if (after !== value && after !== SCRATCH_RESET)
        fail($sformatf("write of SCRATCH across a %0d-cycle reset left 0x%08h", edges, after));
      served_after = after === value;
    end
    else begin
      if (seen !== value && seen !== SCRATCH_RESET)
        fail($sformatf("read of SCRATCH across a %0d-cycle reset returned 0x%08h", edges, seen));
      served_after = seen === SCRATCH_RESET;
    end

    if (reset_start > ack_time && served_after)
      fail($sformatf("%s of SCRATCH was served again after a %0d-cycle core reset that began after its acknowledge",
                     write ? "write" : "read", edges));

    // Only an acknowledge that the port's synchronizer had already taken
    // when the reset began can still complete the access as it was before
    // the reset. It reaches reg_ack by the second reg_clk edge after edge
    // E0, so it is seen within three reg_clk periods of it.
    if (!served_after && ack_time - reset_start > 3.0 * REG_PERIOD_NS + period_ns)
      fail($sformatf("%s of SCRATCH acknowledged %0.1f ns after a %0d-cycle core reset began took effect before the reset",
                     write ? "write" : "read", ack_time - reset_start, edges));
    if (c0_plus4_time < req_time - 2.0 * period_ns && !served_after)
      fail($sformatf("%s of SCRATCH requested after a %0d-cycle core reset was served before it",
                     write ? "write" : "read", edges));
    if (served_after && reset_start < ack_time && ack_time <= c0_plus4_time)
      fail("register access acknowledged before edge C0+4 of the core reset it waited for");
    if (outcome_last == 0 && served_after)
      fail($sformatf("%s of SCRATCH: a later core reset (offset %0d, %0d cycles) came before the access again",
                     write ? "write" : "read", offset, edges));
    outcome_last = served_after ? 1 : 0;
  endtask

  task automatic run_reset_edges();
    logic [31:0] value;
    int outcome;
    int trials;
    int trial_lengths [5] = '{1, 2, 4, 8, 12};

    // Power-on: each port's first transfer
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    load_case("bench_smoke");
    wait_core(20);
    release_core_and_offer(1);
    open_cu(0);
    fork
      begin
        @(posedge reg_clk);
        #DRIVE_DELAY;
        reg_addr  = ADDR_ID;
        reg_we    = 1'b0;
        reg_rst_n = 1'b1;
        @(posedge reg_clk);
        @(posedge reg_clk);
        #DRIVE_DELAY;
        reg_req = 1'b1;
        reg_access_open = 1'b1;
        @(posedge reg_clk);
        checks++;
        if (reg_cycle != r0_cycle + 2)
          fail($sformatf("request meant for edge R0+2 reached edge R0+%0d", reg_cycle - r0_cycle));
        while (reg_ack !== 1'b1)
          @(posedge reg_clk);
        expect_equal("ID read at edge R0+2", reg_rdata, ID_VALUE);
        #DRIVE_DELAY;
        reg_req = 1'b0;
        while (reg_ack === 1'b1)
          @(posedge reg_clk);
        reg_access_open = 1'b0;
      end
    join
    wait_case_done("power-on");
    expect_first_transfers("power-on");

    // Core resets of several lengths, each followed by a transfer at C0+4
    for (int edges = 1; edges <= 13; edges += 4) begin
      release_core_and_offer(edges);
      wait_case_done($sformatf("%0d-cycle core reset", edges));
      expect_first_transfers($sformatf("%0d-cycle core reset", edges));
    end

    // Register port resets, each followed by an access at R0+2
    for (int edges = 1; edges <= 3; edges++) begin
      reg_write(ADDR_SCRATCH, 32'h0000_0100 + edges);
      @(posedge reg_clk);
      #DRIVE_DELAY;
      reg_rst_n = 1'b0;
      reg_addr  = ADDR_SCRATCH;
      reg_we    = 1'b0;
      repeat (edges) @(posedge reg_clk);
      #DRIVE_DELAY;
      reg_rst_n = 1'b1;
      @(posedge reg_clk);
      @(posedge reg_clk);
      #DRIVE_DELAY;
      reg_req = 1'b1;
      reg_access_open = 1'b1;
      while (reg_ack !== 1'b1)
        @(posedge reg_clk);
      expect_equal("SCRATCH read at edge R0+2", reg_rdata, 32'h0000_0100 + edges);
      #DRIVE_DELAY;
      reg_req = 1'b0;
      while (reg_ack === 1'b1)
        @(posedge reg_clk);
      reg_access_open = 1'b0;
    end

    // An access made during a core reset waits for it
    fork
      core_reset(40);
      begin
        wait_core(4);
        reg_read(ADDR_SCRATCH, value);
      end
    join
    expect_equal("SCRATCH read during a core reset", value, SCRATCH_RESET);
    checks++;
    if (reg_ack_time <= c0_plus4_time)
      fail("register access during a core reset acknowledged before edge C0+4");

    // Core resets stepped across a write and a read, shorter than the
    // four-edge reset pipeline, as long and longer
    trials = 0;
    for (int op = 0; op < 2; op++) begin
      foreach (trial_lengths[i]) begin
        outcome = -1;
        for (int offset = 0; offset <= 42; offset += 6) begin
          reset_step_trial(op == 0, trial_lengths[i], offset, outcome,
                           32'hA000_0000 + (op << 16) + (trial_lengths[i] << 8) + offset);
          trials++;
        end
      end
    end
    $display("%0d core reset trials across register accesses", trials);

    // The streams still work
    release_core_and_offer(2);
    open_cu(0);
    wait_case_done("after the trials");
    expect_first_transfers("after the trials");
  endtask

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] config_value;
    logic [63:0] stream [0:7];
    int          count;

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_CONFIG, config_value);
    checks++;
    if (config_value !== 32'd4 && config_value !== 32'd8)
      fail($sformatf("CONFIG is 0x%08h", config_value));
    reg_expect(ADDR_CONTROL,    32'h0, "CONTROL");
    reg_expect(ADDR_STATUS,     32'h0, "STATUS");
    reg_expect(ADDR_ERROR,      32'h0, "ERROR");
    reg_expect(ADDR_TURNAROUND, 32'h0, "TURNAROUND");
    reg_expect(ADDR_PICTURES,   32'h0, "PICTURES");
    reg_expect(ADDR_CUS,        32'h0, "CUS");
    reg_expect(ADDR_SCRATCH,    SCRATCH_RESET, "SCRATCH");

    // Unmapped addresses read 0 and ignore writes; every address bit is
    // set in one of those tried
    for (int address = 8'h24; address < 256; address += 20)
      reg_write(address[7:0], 32'hFFFF_FFFF);
    reg_write(8'hFC, 32'hFFFF_FFFF);
    for (int address = 8'h24; address < 256; address += 20)
      reg_expect(address[7:0], 32'h0, $sformatf("unmapped address 0x%02h", address));
    reg_expect(8'hFC, 32'h0, "unmapped address 0xfc");

    // Read-only registers ignore writes
    reg_write(ADDR_ID,         32'h0);
    reg_write(ADDR_CONFIG,     32'hFFFF_FFFF);
    reg_write(ADDR_STATUS,     32'hFFFF_FFFF);
    reg_write(ADDR_TURNAROUND, 32'hFFFF_FFFF);
    reg_write(ADDR_PICTURES,   32'hFFFF_FFFF);
    reg_write(ADDR_CUS,        32'hFFFF_FFFF);
    reg_expect(ADDR_ID,         ID_VALUE, "ID after a write");
    reg_expect(ADDR_CONFIG,     config_value, "CONFIG after a write");
    reg_expect(ADDR_STATUS,     32'h0, "STATUS after a write");
    reg_expect(ADDR_TURNAROUND, 32'h0, "TURNAROUND after a write");
    reg_expect(ADDR_PICTURES,   32'h0, "PICTURES after a write");
    reg_expect(ADDR_CUS,        32'h0, "CUS after a write");
    reg_expect(ADDR_SCRATCH,    SCRATCH_RESET, "SCRATCH after writes elsewhere");

    // SCRATCH holds every bit; address bits 1:0 are ignored
    reg_write(ADDR_SCRATCH, 32'h0);
    reg_expect(ADDR_SCRATCH | 8'h1, 32'h0, "SCRATCH");
    reg_write(ADDR_SCRATCH | 8'h2, 32'h5555_5555);
    reg_expect(ADDR_SCRATCH | 8'h3, 32'h5555_5555, "SCRATCH");
    reg_write(ADDR_SCRATCH | 8'h3, 32'hAAAA_AAAA);
    reg_expect(ADDR_SCRATCH, 32'hAAAA_AAAA, "SCRATCH");
    reg_write(ADDR_SCRATCH | 8'h1, 32'hFFFF_FFFF);
    reg_expect(ADDR_SCRATCH | 8'h2, 32'hFFFF_FFFF, "SCRATCH");
    reg_expect(ADDR_ID | 8'h3, ID_VALUE, "ID at byte address 0x03");

    // Error bits from reserved descriptors and an illegal picture width,
    // placed after the picture start so that realignment keeps them
    load_case("bench_smoke");
    count = 0;
    for (int i = 0; i < desc_count; i++) begin
      stream[count] = desc_memory[i];
      if (desc_memory[i][63:62] == 2'd0)
        stream[count][10:0] = 11'd0;
      count++;
      if (desc_memory[i][63:62] == 2'd0) begin
        stream[count] = 64'h8000_0000_0000_1234;
        count++;
        stream[count] = 64'hC000_0000_0000_5678;
        count++;
      end
    end
    for (int i = 0; i < count; i++)
      desc_memory[i] = stream[i];
    desc_count = count;
    start_streams(cycle + 2);
    wait_case_done("register map");
    check_error(32'h3, 32'hFFFF_FFFF);
    reg_write(ADDR_ERROR, 32'h0);
    check_error(32'h3, 32'hFFFF_FFFF);
    reg_write(ADDR_ERROR, 32'h2);
    check_error(32'h1, 32'hFFFF_FFFF);
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    check_error(32'h0, 32'hFFFF_FFFF);
    check_counts(1, 1);
    check_aligned("after the case");
    reg_expect(ADDR_TURNAROUND, 32'h0, "TURNAROUND after a CU without a split");
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after CLEAR_MAX");

    // A reserved descriptor after the picture sets an error bit, so that
    // the core reset below has one to clear
    desc_memory[0] = 64'hC000_0000_0000_9ABC;
    desc_count     = 1;
    res_count      = 0;
    exp_count      = 0;
    start_streams(cycle + 2);
    wait_case_done("reserved descriptor");
    check_error(32'h1 << ERROR_RESERVED_KIND, 32'hFFFF_FFFF);

    // A core reset restores every reset value
    reg_write(ADDR_SCRATCH, 32'h0F0F_0F0F);
    core_reset(3);
    wait_core(8);
    reg_expect(ADDR_SCRATCH,  SCRATCH_RESET, "SCRATCH after a core reset");
    reg_expect(ADDR_PICTURES, 32'h0, "PICTURES after a core reset");
    reg_expect(ADDR_CUS,      32'h0, "CUS after a core reset");
    reg_expect(ADDR_ERROR,    32'h0, "ERROR after a core reset");
    reg_expect(ADDR_STATUS,   32'h0, "STATUS after a core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Picture-number realignment
  // ---------------------------------------------------------------------------

  // Drops the expected CUs among CUs first_cu to end_cu - 1 of the
  // descriptor stream
  task automatic drop_expected_cus(input int first_cu, input int end_cu);
    int kept;
    kept = 0;
    for (int k = 0; k < exp_count; k++) begin
      if (exp_cu[k] < first_cu || exp_cu[k] >= end_cu) begin
        exp_start[kept]  = exp_start[k];
        exp_length[kept] = exp_length[k];
        exp_cu[kept]     = exp_cu[k];
        exp_first[kept]  = exp_first[k];
        kept++;
      end
    end
    exp_count = kept;
  endtask

  task automatic drop_expected_picture(input int picture);
    int first_cu;
    int end_cu;
    first_cu = 0;
    while (first_cu < cu_count && cu_picture[first_cu] < picture)
      first_cu++;
    end_cu = first_cu;
    while (end_cu < cu_count && cu_picture[end_cu] == picture)
      end_cu++;
    drop_expected_cus(first_cu, end_cu);
  endtask

  // A surplus beat ends picture P. It stands where the first beat of P+1
  // should be, so it is a marker fault that abandons P+1 after its picture
  // start was taken. The descriptors then resume at P+2 and the residuals
  // at P+1, which is behind and is discarded with a picture mismatch. The
  // streams start at picture P, because pictures do not depend on each other.
  task automatic run_surplus_beat(input string name, input int picture);
    int index;
    int first_before;
    load_case(name);
    if (desc_pictures < picture + 3 || res_pictures != desc_pictures) begin
      fail($sformatf("case %s needs %0d pictures for the realignment run", name, picture + 3));
      return;
    end
    keep_pictures(picture + 3);
    index   = res_picture_index[picture + 1];
    for (int i = res_count; i > index; i--)
      res_memory[i] = res_memory[i - 1];
    res_memory[index] = {4'h0, 4'(next_random(main_random)), next_random(main_random),
                         next_random(main_random), next_random(main_random), next_random(main_random)};
    res_count++;
    index_case();
    drop_expected_picture(picture + 1);
    $display("surplus residual beat at %0d, after picture %0d", index, picture);
    first_before = first_bits;
    start_streams(cycle + 2, picture);
    wait_case_done("surplus residual beat");
    check_first_bits("surplus residual beat", first_before, start_cu);
    check_error((32'h1 << ERROR_MARKER) | (32'h1 << ERROR_PICTURE_MISMATCH), 32'hF);
    check_aligned("after a surplus residual beat");
    reg_write(ADDR_ERROR, 32'hF);
    check_error(32'h0, 32'hF);
  endtask

  // Picture N is sent whole, then only the start descriptor of N+1 is taken
  // and the residual stream waits at the first beat of N+1. A core reset
  // then leaves the residual stream one picture behind, so N+1 is lost and
  // the streams meet again at N+2.
  task automatic run_reset_after_start(input string name, input int picture);
    int next_cu;
    int first_before;
    load_case(name);
    if (picture < 1 || desc_pictures < picture + 2 || res_pictures != desc_pictures) begin
      fail($sformatf("case %s needs %0d pictures for the realignment run", name, picture + 2));
      return;
    end
    keep_pictures(picture + 2);
    drop_expected_picture(picture);
    expect_mismatch = 1'b0;
    first_before = first_bits;
    start_streams(cycle + 2, picture - 1);
    @(negedge clk);
    desc_hold = desc_picture_index[picture] + 1;
    res_hold  = res_picture_index[picture];
    next_cu = start_cu;
    while (next_cu < exp_count && cu_picture[exp_cu[next_cu]] < picture)
      next_cu++;
    while (desc_pos < desc_hold || res_pos < res_hold || out_cu < next_cu)
      @(posedge clk);
    wait_core(2 + random_below(8));
    $display("core reset after the start of picture %0d, before its first residual beat", picture);
    core_reset(2 + random_below(6));
    @(negedge clk);
    desc_hold = 32'h7FFF_FFFF;
    res_hold  = 32'h7FFF_FFFF;
    wait_case_done("reset after a picture start");
    checks++;
    if (!expect_mismatch)
      fail("the reset did not leave the residual stream behind");
    check_first_bits("reset after a picture start", first_before, start_cu);
    check_error(32'h1 << ERROR_PICTURE_MISMATCH, 32'hF);
    check_aligned("after realignment");
  endtask

  // The residual stream loses the end of picture N and all of N+1, so the
  // first beat of N+2 comes where a beat of a CU of N is due. That marker
  // fault abandons N, whose CUs with complete residuals still finish. The
  // descriptors are then discarded up to the start of N+1, whose number is
  // behind the residual number, so N+1 is discarded too with a picture
  // mismatch.
  task automatic run_residual_skip(input string name, input int picture);
    int first_cu;
    int cus;
    int cut_cu;
    int next_cu;
    int cut;
    int removed;
    int first_before;
    load_case(name);
    if (desc_pictures < picture + 3 || res_pictures != desc_pictures) begin
      fail($sformatf("case %s needs %0d pictures for the realignment run", name, picture + 3));
      return;
    end
    keep_pictures(picture + 3);
    first_cu = 0;
    while (first_cu < cu_count && cu_picture[first_cu] < picture)
      first_cu++;
    next_cu = first_cu;
    while (next_cu < cu_count && cu_picture[next_cu] == picture)
      next_cu++;
    cus = next_cu - first_cu;
    if (cus < 2) begin
      fail($sformatf("picture %0d of case %s has fewer than two CUs", picture, name));
      return;
    end
    cut_cu = first_cu + 1 + random_below(cus - 1);
    while (next_cu < cu_count && cu_picture[next_cu] < picture + 2)
      next_cu++;

    cut     = cu_residual[cut_cu];
    removed = res_picture_index[picture + 2] - cut;
    for (int i = cut; i + removed < res_count; i++)
      res_memory[i] = res_memory[i + removed];
    res_count -= removed;
    index_case();
    drop_expected_cus(cut_cu, next_cu);
    $display("residual beats %0d to %0d left out: the end of picture %0d from CU %0d, and picture %0d",
             cut, cut + removed - 1, picture, cut_cu, picture + 1);

    first_before = first_bits;
    start_streams(cycle + 2, picture);
    wait_case_done("residual pictures left out");
    check_first_bits("residual pictures left out", first_before, start_cu);
    check_error((32'h1 << ERROR_MARKER) | (32'h1 << ERROR_PICTURE_MISMATCH), 32'hF);
    check_aligned("after a residual picture left out");
    reg_write(ADDR_ERROR, 32'hF);
  endtask

  // The pictures of the case are numbered 14, 15, 0, 1 and on, so each
  // comparison below crosses the wrap from 15 to 0
  task automatic run_realign();
    split_case_list("pictures");
    run_surplus_beat(case_names[0], 0);
    run_residual_skip(case_names[0], 1);
    run_reset_after_start(case_names[0], 1);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    main_random    = seed_state(seed, 0);
    desc_random    = seed_state(seed, 1);
    res_random     = seed_state(seed, 2);
    rec_random     = seed_state(seed, 3);
    total_pictures = 0;
    total_cus      = 0;
    out_cu         = 0;
    out_beats      = 0;
    out_job        = 0;
    out_cus_done   = 0;
    out_beats_done = 0;
    exp_count      = 0;
    $display("test %s, seed %0d, clk period %0.6f ns", test_name, seed, period_ns);

    if (test_name == "reset_edges") begin
      run_reset_edges();
    end
    else begin
      if (test_name == "core_reset" || test_name == "realign")
        main_random = seed_state(seed, 7);
      power_on_reset();
      case (test_name)
        "workload":     run_workload();
        "modes":        run_cases("modes");
        "splits":       run_cases("splits,asymmetric");
        "review":       run_review();
        "edges":        run_cases("edges,availability");
        "illegal":      run_cases("illegal");
        "backpressure": run_backpressure();
        "core_reset":   run_core_reset();
        "reg_reset":    run_register_reset();
        "registers":    run_registers();
        "realign":      run_realign();
        default:        fail({"unknown test ", test_name});
      endcase
    end
    finish_bench();
  end

endmodule
