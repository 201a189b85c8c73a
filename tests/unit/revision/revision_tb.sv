// =============================================================================
// revision_tb.sv      REVISION register read over the register port
// =============================================================================

`timescale 1ps/1ps

module revision_tb;

  localparam int CORE_HALF_PS     = 444;
  localparam int REGISTER_HALF_PS = 2500;
  localparam int DRIVE_PS         = 50;
  localparam int CORE_RESET       = 12;
  localparam int REGISTER_RESET   = 4;
  localparam int IDLE_CYCLES      = 8;
  localparam int ACK_TIMEOUT      = 64;
  localparam int WATCHDOG_CYCLES  = 4000;

  localparam logic [7:0]  ID_ADDRESS       = 8'h00;
  localparam logic [7:0]  SCRATCH_ADDRESS  = 8'h20;
  localparam logic [7:0]  REVISION_ADDRESS = 8'h28;
  localparam logic [31:0] ID_VALUE         = 32'h4952_4543;
  localparam logic [31:0] SCRATCH_VALUE    = 32'h5A5A_A5A5;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic          clk        = 1'b0;
  logic          rst_n      = 1'b0;
  wire           desc_ready;
  wire           res_ready;
  wire           rec_valid;
  wire  [95:0]   rec_data;
  logic          reg_clk    = 1'b0;
  logic          reg_rst_n  = 1'b0;
  logic          reg_req    = 1'b0;
  logic          reg_we     = 1'b0;
  logic [7:0]    reg_addr   = '0;
  logic [31:0]   reg_wdata  = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire  [15:0]   scan_out;

  irec dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   (64'd0),
    .res_valid   (1'b0),
    .res_ready   (res_ready),
    .res_data    (128'd0),
    .res_first   (1'b0),
    .res_picture (4'd0),
    .rec_valid   (rec_valid),
    .rec_ready   (1'b1),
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

  // ===========================================================================
  // Register port master
  // ===========================================================================

  int misses = 0;
  int reads  = 0;

  task automatic miss(string message);
    misses++;
    $error("revision: %s", message);
  endtask

  task automatic register_edge();
    @(posedge reg_clk);
    #DRIVE_PS;
  endtask

  // Address and data are set one edge ahead of the request and held until
  // the acknowledge has fallen again.
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    int waited;
    register_edge();
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    register_edge();
    reg_req = 1'b1;

    waited = 0;
    do begin
      register_edge();
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      miss($sformatf("access to 0x%02h not acknowledged after %0d cycles", address, waited));
    end
    value   = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    do begin
      register_edge();
      waited++;
      if (reg_ack === 1'b1 && !write && reg_rdata !== value) begin
        miss($sformatf("reg_rdata of 0x%02h changed while reg_ack was high", address));
      end
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      miss($sformatf("acknowledge of 0x%02h held %0d cycles after the request fell", address, waited));
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
    reads++;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_word(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      miss($sformatf("%s at 0x%02h reads 0x%08h (expected 0x%08h)", name, address, value, expected));
    end
  endtask

  // ===========================================================================
  // REVISION fields
  // ===========================================================================

  logic [7:0]  base  = 8'h13;
  logic [7:0]  metal = 8'h00;
  logic [31:0] first_read;
  bit          first_taken = 1'b0;

  task automatic expect_revision(logic [7:0] address, string when);
    logic [31:0] value;
    read_register(address, value);
    $display("revision: 0x%02h %s reads 0x%08h", address, when, value);
    if (value[31:16] !== 16'h0000) begin
      miss($sformatf("0x%02h %s bits 31:16 read 0x%04h (expected 0x0000)", address, when, value[31:16]));
    end
    if (value[15:8] !== base) begin
      miss($sformatf("0x%02h %s BASE reads 0x%02h (expected 0x%02h)", address, when, value[15:8], base));
    end
    if (value[7:0] !== metal) begin
      miss($sformatf("0x%02h %s METAL reads 0x%02h (expected 0x%02h)", address, when, value[7:0], metal));
    end
    if (!first_taken) begin
      first_read  = value;
      first_taken = 1'b1;
    end else if (value !== first_read) begin
      miss($sformatf("0x%02h %s reads 0x%08h, unlike the first read 0x%08h", address, when, value, first_read));
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge reg_clk);
    $display("revision: FAIL, no end after %0d register cycles", WATCHDOG_CYCLES);
    $fatal(1, "revision: watchdog");
  end

  initial begin
    void'($value$plusargs("base=%h", base));
    void'($value$plusargs("metal=%h", metal));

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

    expect_word(ID_ADDRESS, ID_VALUE, "ID");

    // Byte addresses, then writes
    for (int offset = 0; offset < 4; offset++) begin
      expect_revision(REVISION_ADDRESS + 8'(offset), "at reset");
    end
    write_register(REVISION_ADDRESS, 32'hFFFF_FFFF);
    expect_revision(REVISION_ADDRESS, "after writing 0xFFFFFFFF");
    expect_revision(REVISION_ADDRESS + 8'd3, "after writing 0xFFFFFFFF");
    write_register(REVISION_ADDRESS + 8'd3, 32'h0000_0000);
    expect_revision(REVISION_ADDRESS, "after writing 0x00000000");

    // Neighbouring words
    expect_word(REVISION_ADDRESS - 8'd4, 32'd0, "unmapped word");
    expect_word(REVISION_ADDRESS + 8'd4, 32'd0, "unmapped word");
    expect_word(SCRATCH_ADDRESS, SCRATCH_VALUE, "SCRATCH");

    $display("revision: %0d reads, %0d misses, BASE 0x%02h and METAL 0x%02h expected",
             reads, misses, base, metal);
    if (misses == 0) begin
      $display("revision: PASS");
      $finish;
    end
    $display("revision: FAIL, %0d misses", misses);
    $fatal(1, "revision: %0d misses", misses);
  end

endmodule
