// =============================================================================
// counts_tb.sv        PICTURES and CUS against transfers at the ports
// =============================================================================

`timescale 1ps/1ps

module counts_tb;

  localparam int CORE_HALF_PS     = 444;
  localparam int REGISTER_HALF_PS = 2500;
  localparam int DRIVE_PS         = 50;
  localparam int CORE_RESET       = 12;
  localparam int REGISTER_RESET   = 4;
  localparam int IDLE_CYCLES      = 8;
  localparam int ACK_TIMEOUT      = 64;
  localparam int STALL_CYCLES     = 600;
  localparam int QUIET_CYCLES     = 200;
  localparam int WAIT_TIMEOUT     = 5000;
  localparam int WATCHDOG_CYCLES  = 100000;

  localparam int CU_BEATS         = 8;
  localparam int PICTURE_COUNT    = 8;
  localparam int ROW_CUS          = 3;

  localparam logic [7:0] PICTURES_ADDRESS = 8'h18;
  localparam logic [7:0] CUS_ADDRESS      = 8'h1C;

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
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  always #CORE_HALF_PS     clk     = ~clk;
  always #REGISTER_HALF_PS reg_clk = ~reg_clk;

  int misses = 0;
  int reads  = 0;

  task automatic miss(string message);
    misses++;
    $error("counts: %s", message);
  endtask

  // ===========================================================================
  // Streams
  // ===========================================================================

  // Each source offers its queue in order. The residual source stops at
  // beats_allowed and the sample sink at samples_allowed, so a stream is
  // held by leaving its limit where it is.
  logic [63:0]  descriptors [$];
  logic [132:0] beats       [$];
  int           beats_allowed   = 0;
  int           samples_allowed = 0;

  int  descriptors_taken = 0;
  int  pictures_taken    = 0;
  int  beats_taken       = 0;
  int  samples_taken     = 0;
  int  cus_sent          = 0;
  int  cu_beats          = 0;
  time last_transfer     = 0;

  // Inputs change DRIVE_PS after the edge and outputs come from registers,
  // so every process that wakes on the edge sees the same transfer.
  always @(posedge clk) begin
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      descriptors_taken++;
      if (desc_data[63:62] == 2'd0) begin
        pictures_taken++;
      end
      last_transfer = $time;
    end
    #DRIVE_PS;
    desc_valid = descriptors_taken < descriptors.size();
    desc_data  = desc_valid ? descriptors[descriptors_taken] : '0;
  end

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      beats_taken++;
      last_transfer = $time;
    end
    #DRIVE_PS;
    res_valid = beats_taken < beats_allowed && beats_taken < beats.size();
    {res_picture, res_first, res_data} = res_valid ? beats[beats_taken] : '0;
  end

  always @(posedge clk) begin
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      samples_taken++;
      cu_beats++;
      if (rec_data[93] === 1'b1) begin
        cus_sent++;
        if (cu_beats != CU_BEATS) begin
          miss($sformatf("CU %0d ended after %0d beats (expected %0d)", cus_sent, cu_beats, CU_BEATS));
        end
        cu_beats = 0;
      end
      last_transfer = $time;
    end
    #DRIVE_PS;
    rec_ready = samples_taken < samples_allowed;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  function automatic logic [63:0] picture_start(int number, int width_units, int height_units);
    logic [63:0] word = '0;
    word[10:0]  = 11'(width_units);
    word[21:11] = 11'(height_units);
    word[25:22] = 4'(number);
    return word;
  endfunction

  // 8x8 intra CU in DC mode, without split or IPF
  function automatic logic [63:0] intra_cu(int x_units, int y_units);
    logic [63:0] word = '0;
    word[63:62] = 2'd1;
    word[10:0]  = 11'(x_units);
    word[21:11] = 11'(y_units);
    word[24:22] = 3'd1;
    word[27:25] = 3'd1;
    return word;
  endfunction

  // One beat a row, with residuals that vary across the row
  task automatic add_cu_residuals(int number, bit picture_first, int seed);
    logic [127:0] data;
    for (int row = 0; row < CU_BEATS; row++) begin
      for (int column = 0; column < 8; column++) begin
        data[16*column +: 16] = 16'(((seed + 3 * row + 5 * column) % 41) - 20);
      end
      beats.push_back({4'(number), picture_first && row == 0, data});
    end
  endtask

  // ===========================================================================
  // Register port master
  // ===========================================================================

  task automatic register_edge();
    @(posedge reg_clk);
    #DRIVE_PS;
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int waited;
    register_edge();
    reg_we    = 1'b0;
    reg_addr  = address;
    reg_wdata = '0;
    register_edge();
    reg_req = 1'b1;

    waited = 0;
    do begin
      register_edge();
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      miss($sformatf("read of 0x%02h not acknowledged after %0d cycles", address, waited));
    end
    value   = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    do begin
      register_edge();
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      miss($sformatf("acknowledge of 0x%02h held %0d cycles after the request fell", address, waited));
    end
    reads++;
  endtask

  // ===========================================================================
  // Count checks
  // ===========================================================================

  function automatic int port_count(logic [7:0] address);
    return address == PICTURES_ADDRESS ? pictures_taken : cus_sent;
  endfunction

  // The port count is taken before and after the access. A read is judged
  // only when the two agree, because the register may be read at any cycle
  // of the access.
  task automatic check_count(logic [7:0] address, string when);
    string       name = address == PICTURES_ADDRESS ? "PICTURES" : "CUS";
    string       item;
    int          start_count;
    int          end_count;
    logic [31:0] value;

    start_count = port_count(address);
    read_register(address, value);
    end_count = port_count(address);
    item = address == PICTURES_ADDRESS ? "picture start" : "CU";
    item = {item, start_count == 1 ? "" : "s", address == PICTURES_ADDRESS ? " taken" : " sent"};

    if (end_count != start_count) begin
      miss($sformatf("%s reads %0d, unjudged, as %s went from %0d to %0d during the read (%s)",
                     name, value, item, start_count, end_count, when));
    end else if (value !== 32'(start_count)) begin
      miss($sformatf("%s reads %0d while %0d %s at the port (%s)", name, value, start_count, item, when));
    end else begin
      $display("counts: %s reads %0d, %0d %s at the port (%s)", name, value, start_count, item, when);
    end
  endtask

  task automatic wait_quiet(string when);
    int waited = 0;
    while ((waited < QUIET_CYCLES || $time - last_transfer < QUIET_CYCLES * 2 * CORE_HALF_PS)
           && waited < WAIT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= WAIT_TIMEOUT) begin
      miss($sformatf("streams still moving %0d cycles after %s", waited, when));
    end
  endtask

  // Both counts are read once the three ports have been idle for
  // QUIET_CYCLES, counted from the start of the hold at the earliest, and
  // the hold lasts STALL_CYCLES in all.
  task automatic hold_and_check(string when);
    time start = $time;
    wait_quiet(when);
    check_count(PICTURES_ADDRESS, when);
    check_count(CUS_ADDRESS, when);
    while ($time - start < STALL_CYCLES * 2 * CORE_HALF_PS) begin
      @(posedge clk);
    end
  endtask

  // A count that matches the register only because neither moved is no
  // pass, so the port counts are held to the stimulus as well.
  task automatic expect_total(string item, int count, int expected);
    if (count != expected) begin
      miss($sformatf("%0d %s at the port (expected %0d)", count, item, expected));
    end
  endtask

  task automatic wait_for(string what, ref int count, input int target);
    int waited = 0;
    while (count < target && waited < WAIT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (count < target) begin
      miss($sformatf("%s stopped at %0d of %0d", what, count, target));
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("counts: FAIL, no end after %0d clk cycles", WATCHDOG_CYCLES);
    $fatal(1, "counts: watchdog");
  end

  int cu_stops [3] = '{CU_BEATS - 2, CU_BEATS, 2 * CU_BEATS - 1};
  int cu_base;

  initial begin
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        #DRIVE_PS;
        rst_n = 1'b1;
      end
      begin
        repeat (REGISTER_RESET) register_edge();
        reg_rst_n = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) register_edge();
    hold_and_check("after reset");

    // Picture starts with residuals held
    // Every descriptor is offered from the start and the residuals of each
    // picture are let through only after a hold.
    samples_allowed = 1 << 30;
    for (int number = 0; number < PICTURE_COUNT; number++) begin
      descriptors.push_back(picture_start(number, 2, 2));
      descriptors.push_back(intra_cu(0, 0));
      add_cu_residuals(number, 1'b1, number);
    end
    for (int number = 0; number < PICTURE_COUNT; number++) begin
      hold_and_check($sformatf("residuals held before picture %0d", number));
      beats_allowed += CU_BEATS;
      wait_for("residual beats", beats_taken, beats_allowed);
    end
    wait_for("sample beats", samples_taken, PICTURE_COUNT * CU_BEATS);
    hold_and_check("after the pictures");
    expect_total("picture starts taken", pictures_taken, PICTURE_COUNT);
    expect_total("CUs sent", cus_sent, PICTURE_COUNT);

    // CUs with samples held
    // One picture of ROW_CUS CUs in a row. The sink stops with no beat of
    // the picture taken, with the last two beats of its first CU left, with
    // that CU taken, and with the last beat of the second CU left.
    samples_allowed = samples_taken;
    descriptors.push_back(picture_start(PICTURE_COUNT, 2 * ROW_CUS, 2));
    for (int cu = 0; cu < ROW_CUS; cu++) begin
      descriptors.push_back(intra_cu(2 * cu, 0));
      add_cu_residuals(PICTURE_COUNT, cu == 0, PICTURE_COUNT + cu);
    end
    beats_allowed = beats.size();
    hold_and_check("rec_ready low, no beat of the picture taken");
    cu_base = samples_taken;
    foreach (cu_stops[step]) begin
      samples_allowed = cu_base + cu_stops[step];
      wait_for("sample beats", samples_taken, samples_allowed);
      hold_and_check($sformatf("rec_ready low, %0d beats of the picture taken", cu_stops[step]));
    end
    samples_allowed = 1 << 30;
    wait_for("sample beats", samples_taken, (PICTURE_COUNT + ROW_CUS) * CU_BEATS);
    hold_and_check("after the CUs");
    expect_total("picture starts taken", pictures_taken, PICTURE_COUNT + 1);
    expect_total("CUs sent", cus_sent, PICTURE_COUNT + ROW_CUS);

    $display("counts: %0d reads, %0d misses", reads, misses);
    if (misses == 0) begin
      $display("counts: PASS");
      $finish;
    end
    $display("counts: FAIL, %0d misses", misses);
    $fatal(1, "counts: %0d misses", misses);
  end

endmodule
