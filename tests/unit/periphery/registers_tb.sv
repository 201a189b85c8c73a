// =============================================================================
// registers_tb.sv     Register bank and port unit testbench
// =============================================================================

module registers_tb;
  import irec_pkg::*;

  localparam logic [7:0]  ADDR_SCRATCH  = 8'h20;
  localparam logic [31:0] SCRATCH_RESET = 32'h5A5A_A5A5;
  localparam int          ACK_TIMEOUT   = 100;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #4 clk = ~clk;

  // reg_clk has a period of 46 against 8 for clk, and its rising edges fall
  // on odd times, never on a clk edge. Setting reg_clk_phase to an odd value
  // moves its next rising edge to that time modulo 8, 1 or 3 units from the
  // nearest rising edge of clk.
  int reg_clk_phase = -1;

  always begin
    #23 reg_clk = 1'b1;
    #23 reg_clk = 1'b0;
    while (reg_clk_phase >= 0 && ($time + 23) % 8 != reg_clk_phase) #2;
    reg_clk_phase = -1;
  end

  // Core reset pipeline of the top. The bank sees rst_n through its window
  // from edge E0 to edge C0+1, and through its own reset copy from edge E0+3
  // to edge C0+2.
  logic reset_port_n = 1'b0;
  logic reset_stage_n = 1'b0;
  logic reset_n = 1'b0;
  logic reset_window_n;

  always @(posedge clk) begin
    reset_port_n  <= rst_n;
    reset_stage_n <= reset_port_n;
    reset_n       <= reset_stage_n;
  end

  assign reset_window_n = rst_n & reset_port_n & reset_stage_n;

  // ---------------------------------------------------------------------------
  // Port and bank
  // ---------------------------------------------------------------------------

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        port_reset_n;
  logic        request;
  logic        request_write;
  logic [5:0]  request_word;
  logic [31:0] request_data;
  logic        bank_ack;
  logic [31:0] bank_rdata;
  logic        bank_held;
  logic        held_seen;
  events_t     events = '0;
  logic        clear_max;

  irec_register_port u_port (.*);
  irec_registers     u_bank (.*);

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Edge records
  // ---------------------------------------------------------------------------

  // E0 and C0 are the rising edges of clk that first sample rst_n low and
  // high again, counted in clk edges. A trial clears them before its reset.
  longint clk_edge             = 0;
  longint reg_edge             = 0;
  longint e0_edge              = -1;
  longint c0_edge              = -1;
  longint e0_reg_edge          = 0;
  time    e0_time              = 0;
  time    c0_plus4_time        = 0;
  time    reg_edge_time        = 0;
  logic   rst_sampled          = 1'b0;
  logic   bank_ack_at_e0       = 1'b0;
  int     accesses_after_reset = 0;

  always @(posedge clk) begin
    clk_edge++;
    if (!rst_n && rst_sampled) begin
      e0_edge        = clk_edge;
      e0_time        = $time;
      e0_reg_edge    = reg_edge;
      bank_ack_at_e0 = bank_ack;
    end
    if (rst_n && !rst_sampled) begin
      c0_edge = clk_edge;
    end
    if (c0_edge >= 0 && clk_edge == c0_edge + 4) begin
      c0_plus4_time = $time;
    end
    if (u_bank.access && c0_edge >= 0 && clk_edge >= c0_edge + 3) begin
      accesses_after_reset++;
    end
    rst_sampled = rst_n;
  end

  always @(posedge reg_clk) begin
    reg_edge++;
    reg_edge_time = $time;
  end

  // A rise of reg_ack is recorded at the falling edge of reg_clk after the
  // rising edge that raised it.
  int          ack_count    = 0;
  longint      ack_reg_edge = 0;
  time         ack_time     = 0;
  logic        ack_seen     = 1'b0;
  logic [31:0] rdata_seen;

  always @(negedge reg_clk) begin
    if (reg_ack === 1'b1 && !ack_seen) begin
      ack_count++;
      ack_reg_edge = reg_edge;
      ack_time     = reg_edge_time;
    end else if (reg_ack === 1'b1 && !reg_we && reg_rdata !== rdata_seen) begin
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_seen, reg_rdata));
    end
    ack_seen   = reg_ack === 1'b1;
    rdata_seen = reg_rdata;
  end

  // ---------------------------------------------------------------------------
  // Master
  // ---------------------------------------------------------------------------

  task automatic wait_ack(input logic level, input string name);
    int cycles = 0;
    while (reg_ack !== level && cycles < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== level) begin
      fail($sformatf("%s: reg_ack not %b after %0d reg_clk cycles", name, level, ACK_TIMEOUT));
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read);
    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    wait_ack(1'b1, $sformatf("%s of %h", write ? "write" : "read", address));
    read    = reg_rdata;
    reg_req = 1'b0;
    wait_ack(1'b0, $sformatf("%s of %h", write ? "write" : "read", address));
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [31:0] read;
    access(1'b0, address, '0, read);
    if (read !== value) begin
      fail($sformatf("%s: read %h expected %h", name, read, value));
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read;
    access(1'b1, address, data, read);
  endtask

  // One-cycle event pulse, optionally timed so that the bank's event register
  // holds it in the cycle that a write reaches the bank
  task automatic pulse(input events_t pulse_events, input bit with_write);
    if (with_write) begin
      while (!(u_bank.request_sync && !u_bank.request_seen && u_bank.request_write)) @(negedge clk);
    end else begin
      @(negedge clk);
    end
    pulse_events.active   = events.active;
    pulse_events.aligning = events.aligning;
    events = pulse_events;
    @(negedge clk);
    if (with_write && !(u_bank.access_write && u_bank.events_held == pulse_events)) begin
      fail("event and write do not meet in one cycle");
    end
    events = '0;
    events.active   = pulse_events.active;
    events.aligning = pulse_events.aligning;
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic string kind(input bit is_write);
    return is_write ? "write" : "read";
  endfunction

  task automatic start_trial(input int phase);
    @(posedge reg_clk);
    reg_clk_phase = phase;
    @(posedge reg_clk);
    if ($time % 8 != phase) begin
      fail($sformatf("reg_clk rose at %0t, not at phase %0d", $time, phase));
    end
    e0_edge              = -1;
    c0_edge              = -1;
    accesses_after_reset = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Core reset across an access
  // ---------------------------------------------------------------------------

  // A core reset of LENGTH cycles starts OFFSET clk cycles after reg_req
  // rises, or with a negative OFFSET, the access starts that many cycles
  // after the reset. An access whose reg_ack rose by the second rising edge
  // of reg_clk after edge E0 completed before the reset, and the reset then
  // clears its effect. Any other access is served once after the reset and
  // acknowledged after edge C0+4.
  int sweep_trials       = 0;
  int sweep_before       = 0;
  int sweep_after        = 0;
  int sweep_sampled_late = 0;
  int sweep_sampled_edge = 0;

  task automatic reset_across_access(input bit is_write, input int length, input int offset, input int phase,
                                     input logic [31:0] value);
    logic [31:0] previous;
    logic [31:0] read;
    logic [31:0] required;
    logic [31:0] scratch_after;
    longint      ack_edge;
    int          acks;
    bit          before_reset;
    string       trial;

    previous = ~value;
    write(ADDR_SCRATCH, previous);
    start_trial(phase);
    acks = ack_count;
    fork
      begin
        repeat (offset < 0 ? 1 - offset : 0) @(negedge clk);
        access(is_write, ADDR_SCRATCH, value, read);
      end
      begin
        @(negedge clk);
        while (offset >= 0 && !reg_req) @(negedge clk);
        repeat (offset > 0 ? offset : 0) @(negedge clk);
        core_reset(length);
      end
    join
    repeat (10) @(negedge reg_clk);

    acks         = ack_count - acks;
    ack_edge     = ack_reg_edge - e0_reg_edge;
    before_reset = ack_edge <= 2;
    trial = $sformatf("reset_across_access: %s, reset of %0d at offset %0d, phase %0d, E0 at %0t, reg_ack at %0t (reg_clk edge E0%s%0d)",
                      kind(is_write), length, offset, phase, e0_time, ack_time,
                      ack_edge < 0 ? "-" : "+", ack_edge < 0 ? -ack_edge : ack_edge);

    sweep_trials++;
    if (before_reset) begin
      sweep_before++;
      if (ack_edge >= 1) sweep_sampled_edge++;
    end else begin
      sweep_after++;
      if (bank_ack_at_e0) sweep_sampled_late++;
    end

    if (e0_edge < 0 || c0_edge < 0) begin
      fail($sformatf("%s: the reset was not sampled", trial));
    end
    if (acks != 1) begin
      fail($sformatf("%s: %0d acknowledges", trial, acks));
    end
    if (before_reset && accesses_after_reset != 0) begin
      fail($sformatf("%s: acknowledged before the reset, served again after it (%0d accesses)",
                     trial, accesses_after_reset));
    end
    if (!before_reset && accesses_after_reset != 1) begin
      fail($sformatf("%s: %0d accesses after the reset, 1 required", trial, accesses_after_reset));
    end
    if (!before_reset && ack_time <= c0_plus4_time) begin
      fail($sformatf("%s: acknowledged at or before edge C0+4 (%0t)", trial, c0_plus4_time));
    end

    if (is_write) begin
      required = before_reset ? SCRATCH_RESET : value;
    end else begin
      required = before_reset ? previous : SCRATCH_RESET;
      if (read !== required) begin
        fail($sformatf("%s: read %h, %h required", trial, read, required));
      end
      required = SCRATCH_RESET;
    end
    access(1'b0, ADDR_SCRATCH, '0, scratch_after);
    if (scratch_after !== required) begin
      fail($sformatf("%s: SCRATCH %h after it, %h required", trial, scratch_after, required));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset after an acknowledge
  // ---------------------------------------------------------------------------

  // The master holds reg_req for 12 reg_clk cycles after it sees reg_ack,
  // and a core reset of LENGTH cycles starts at falling edge OFFSET + 1 of
  // clk after that. The access is not served again, and reg_ack stays high
  // until reg_req falls.
  int held_trials = 0;

  task automatic reset_after_acknowledge(input bit is_write, input int length, input int offset, input int phase,
                                         input logic [31:0] value);
    logic [31:0] previous;
    logic [31:0] read;
    logic [31:0] scratch_after;
    int          acks;
    int          ack_low = 0;
    string       trial;

    previous = ~value;
    write(ADDR_SCRATCH, previous);
    start_trial(phase);
    acks = ack_count;

    @(negedge reg_clk);
    reg_we    = is_write;
    reg_addr  = ADDR_SCRATCH;
    reg_wdata = value;
    reg_req   = 1'b1;
    wait_ack(1'b1, "reset_after_acknowledge");
    read = reg_rdata;
    fork
      begin
        repeat (offset + 1) @(negedge clk);
        core_reset(length);
      end
      repeat (12) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b1) ack_low++;
      end
    join
    reg_req = 1'b0;
    wait_ack(1'b0, "reset_after_acknowledge");
    repeat (10) @(negedge reg_clk);

    acks  = ack_count - acks;
    trial = $sformatf("reset_after_acknowledge: %s, reset of %0d at offset %0d, phase %0d, E0 at %0t",
                      kind(is_write), length, offset, phase, e0_time);
    held_trials++;

    if (e0_edge < 0 || c0_edge < 0) begin
      fail($sformatf("%s: the reset was not sampled", trial));
    end
    if (acks != 1) begin
      fail($sformatf("%s: %0d acknowledges", trial, acks));
    end
    if (ack_low != 0) begin
      fail($sformatf("%s: reg_ack low in %0d reg_clk cycles with reg_req high", trial, ack_low));
    end
    if (accesses_after_reset != 0) begin
      fail($sformatf("%s: served again after the reset (%0d accesses)", trial, accesses_after_reset));
    end
    if (!is_write && read !== previous) begin
      fail($sformatf("%s: read %h, %h required", trial, read, previous));
    end
    access(1'b0, ADDR_SCRATCH, '0, scratch_after);
    if (scratch_after !== SCRATCH_RESET) begin
      fail($sformatf("%s: SCRATCH %h after it, %h required", trial, scratch_after, SCRATCH_RESET));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  initial begin
    events_t one;
    logic [31:0] read;
    int errors_before;
    int acks;

    repeat (3) @(posedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);

    // Reset values and decoding
    check_read(8'h00, 32'h4952_4543, "ID");
    check_read(8'h03, 32'h4952_4543, "ID, low bits ignored");
    check_read(8'h04, 32'(LANES), "CONFIG");
    check_read(8'h08, 32'h0, "CONTROL");
    check_read(8'h0C, 32'h0, "STATUS");
    check_read(8'h10, 32'h0, "ERROR");
    check_read(8'h14, 32'h0, "TURNAROUND");
    check_read(8'h18, 32'h0, "PICTURES");
    check_read(8'h1C, 32'h0, "CUS");
    check_read(8'h20, SCRATCH_RESET, "SCRATCH");
    check_read(8'h24, 32'h0, "unlisted");
    check_read(8'hFC, 32'h0, "unlisted");

    // Writes
    write(8'h20, 32'h1234_5678);
    check_read(8'h20, 32'h1234_5678, "SCRATCH write");
    write(8'h00, 32'hFFFF_FFFF);
    write(8'h18, 32'hFFFF_FFFF);
    check_read(8'h00, 32'h4952_4543, "ID after write");
    check_read(8'h18, 32'h0, "PICTURES after write");

    // Status levels
    events.active   = 1'b1;
    events.aligning = 1'b1;
    repeat (2) @(negedge clk);
    check_read(8'h0C, 32'h3, "STATUS levels");
    events.active   = 1'b0;
    events.aligning = 1'b0;

    // Error bits: set, clear by 1, and set winning over clear
    one = '0; one.illegal_field = 1'b1; one.marker = 1'b1;
    pulse(one, 1'b0);
    one = '0; one.reserved_kind = 1'b1; one.picture_mismatch = 1'b1;
    pulse(one, 1'b0);
    check_read(8'h10, 32'hF, "ERROR set");
    write(8'h10, 32'h5);
    check_read(8'h10, 32'hA, "ERROR clear");
    fork
      write(8'h10, 32'hA);
      begin
        one = '0; one.marker = 1'b1;
        pulse(one, 1'b1);
      end
    join
    check_read(8'h10, 32'h4, "ERROR event over clear");

    // Turnaround counts and CLEAR_MAX
    one = '0; one.turnaround_valid = 1'b1;
    one.turnaround = 8'd5;
    pulse(one, 1'b0);
    one.turnaround = 8'd9;
    pulse(one, 1'b0);
    one.turnaround = 8'd3;
    pulse(one, 1'b0);
    check_read(8'h14, 32'h0009_0003, "TURNAROUND");
    write(8'h08, 32'h1);
    check_read(8'h14, 32'h0000_0003, "CLEAR_MAX");
    one.turnaround = 8'd2;
    fork
      write(8'h08, 32'h1);
      pulse(one, 1'b1);
    join
    check_read(8'h14, 32'h0002_0002, "new count over CLEAR_MAX");
    one.turnaround = 8'd255;
    pulse(one, 1'b0);
    check_read(8'h14, 32'h00FF_00FF, "TURNAROUND at 255");

    // Counters
    one = '0; one.picture_start = 1'b1; one.cu_done = 1'b1;
    repeat (3) pulse(one, 1'b0);
    one = '0; one.cu_done = 1'b1;
    pulse(one, 1'b0);
    check_read(8'h18, 32'd3, "PICTURES");
    check_read(8'h1C, 32'd4, "CUS");

    // Core resets of 1 to 12 cycles stepped across a write and a read, from
    // an access raised after the reset to one that ended before it, at four
    // phases of reg_clk against clk
    errors_before = errors;
    for (int phase = 1; phase < 8; phase += 2) begin
      for (int length = 1; length <= 12; length++) begin
        for (int offset = -16; offset <= 44; offset++) begin
          for (int is_write = 0; is_write < 2; is_write++) begin
            reset_across_access(is_write == 1, length, offset, phase,
                                32'hC000_0000 + (is_write << 20) + (phase << 16) + (length << 8) + offset);
          end
        end
      end
    end
    $display("reset_across_access: %0d trials, %0d acknowledged before the reset (%0d at reg_clk edge E0+1 or E0+2), %0d served after it (%0d acknowledged by the bank before E0)",
             sweep_trials, sweep_before, sweep_sampled_edge, sweep_after, sweep_sampled_late);
    if (sweep_sampled_edge == 0 || sweep_sampled_late == 0) begin
      fail("reset_across_access: the acknowledge was not sampled on both sides of edge E0");
    end
    $display("reset_across_access: %s", errors == errors_before ? "pass" : "FAIL");

    // Core resets while the master holds an acknowledged request
    errors_before = errors;
    for (int phase = 1; phase < 8; phase += 2) begin
      for (int length = 1; length <= 12; length += (length < 4) ? 1 : 4) begin
        for (int offset = 0; offset <= 12; offset++) begin
          for (int is_write = 0; is_write < 2; is_write++) begin
            reset_after_acknowledge(is_write == 1, length, offset, phase,
                                    32'hA000_0000 + (is_write << 20) + (phase << 16) + (length << 8) + offset);
          end
        end
      end
    end
    $display("reset_after_acknowledge: %0d trials, %s", held_trials, errors == errors_before ? "pass" : "FAIL");

    // An access raised during a core reset is served after it, and
    // acknowledged after edge C0+4.
    start_trial(1);
    acks = ack_count;
    fork
      core_reset(40);
      begin
        repeat (2) @(negedge clk);
        check_read(8'h00, 32'h4952_4543, "ID after core reset");
      end
    join
    if (ack_count - acks != 1) begin
      fail($sformatf("access during a core reset: %0d acknowledges", ack_count - acks));
    end
    if (ack_time <= c0_plus4_time) begin
      fail($sformatf("access during a core reset acknowledged at %0t, edge C0+4 at %0t", ack_time, c0_plus4_time));
    end

    // Port reset alone in mid-access: no acknowledge, registers kept
    write(8'h20, 32'hBEEF_0001);
    @(negedge reg_clk);
    reg_we = 1'b0; reg_addr = 8'h20; reg_req = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high in port reset");
    end
    reg_req = 1'b0;
    reg_rst_n = 1'b1;

    // A request sampled at R0+2 is served
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    check_read(8'h20, 32'hBEEF_0001, "SCRATCH after port reset");

    if (errors == 0) $display("PASS registers_tb");
    else $display("FAIL registers_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #40000000;
    $display("FAIL registers_tb: watchdog at %0t", $time);
    $finish;
  end

endmodule
