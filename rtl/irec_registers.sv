// =============================================================================
// irec_registers.sv   Register bank and core side of the handshake
// =============================================================================

module irec_registers
  import irec_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_window_n,

  // From the register port, in reg_clk
  input  logic        port_reset_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_word,
  input  logic [31:0] request_data,

  // To and from the register port
  output logic        bank_ack,
  output logic [31:0] bank_rdata,
  output logic        bank_held,
  input  logic        held_seen,

  // Core
  input  events_t     events,
  output logic        clear_max
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [5:0]  WORD_ID         = 6'h00;
  localparam logic [5:0]  WORD_CONFIG     = 6'h01;
  localparam logic [5:0]  WORD_CONTROL    = 6'h02;
  localparam logic [5:0]  WORD_STATUS     = 6'h03;
  localparam logic [5:0]  WORD_ERROR      = 6'h04;
  localparam logic [5:0]  WORD_TURNAROUND = 6'h05;
  localparam logic [5:0]  WORD_PICTURES   = 6'h06;
  localparam logic [5:0]  WORD_CUS        = 6'h07;
  localparam logic [5:0]  WORD_SCRATCH    = 6'h08;
  localparam logic [5:0]  WORD_REVISION   = 6'h0A;

  localparam logic [31:0] ID_VALUE        = 32'h4952_4543;
  localparam logic [31:0] SCRATCH_RESET   = 32'h5A5A_A5A5;

  // ---------------------------------------------------------------------------
  // Core side of the handshake
  // ---------------------------------------------------------------------------

  // The handshake runs on the port reset brought into clk. A core reset
  // withdraws the acknowledge from edge E0, so the port takes it only if its
  // synchronizer sampled it before the reset. The bank then holds every
  // access until the port has seen the hold and dropped its request, and a
  // request that the port raises again is served once, after the reset.
  logic handshake_reset_n;
  logic request_sync;
  logic request_seen;
  logic held_seen_sync;
  logic bank_ready;
  logic bank_open;
  logic closing;
  logic access;
  logic access_write;

  irec_sync u_reset_sync (
    .clk      (clk),
    .async_in (port_reset_n),
    .sync_out (handshake_reset_n)
  );

  irec_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  irec_sync u_held_sync (
    .clk      (clk),
    .async_in (held_seen),
    .sync_out (held_seen_sync)
  );

  always_ff @(posedge clk) begin
    bank_ready   <= reset_n;
    request_seen <= request_sync;
  end

  // reset_window_n covers edges E0 to C0+1, and the bank's own reset the
  // rest, so the bank is open only from edge C0+3 on.
  assign bank_open = reset_window_n & reset_n & bank_ready;

  // Hold after a core reset
  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      bank_held <= 1'b0;
      closing   <= 1'b0;
    end else if (bank_held) begin
      if (bank_open && held_seen_sync && !request_sync) begin
        bank_held <= 1'b0;
        closing   <= 1'b1;
      end
    end else if (closing) begin
      if (!held_seen_sync) begin
        bank_held <= ~bank_open;
        closing   <= 1'b0;
      end
    end else if (!reset_window_n) begin
      bank_held <= 1'b1;
    end
  end

  assign access       = request_sync & request_seen & ~bank_ack & ~bank_held & ~closing & bank_ready;
  assign access_write = access & request_write;

  // The read value passes a register before the acknowledge register, so
  // a read returns the contents of the cycle before the access. The register
  // loads only under the synchronized request, which holds the address, and
  // the access waits one cycle for it.
  logic [31:0] read_value;
  logic [31:0] read_value_held;

  always_ff @(posedge clk) begin
    if (request_sync) begin
      read_value_held <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_reset_n || !reset_window_n) begin
      bank_ack <= 1'b0;
    end else if (access) begin
      bank_ack <= 1'b1;
    end else if (!request_sync) begin
      bank_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      bank_rdata <= read_value_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Events are registered as they arrive, so the bank's update logic starts
  // from its own flops. A collision is judged on the registered event.
  events_t     events_held;
  logic [3:0]  error_bits;
  logic [3:0]  error_events;
  logic [3:0]  error_clear;
  logic [7:0]  turnaround_last;
  logic [7:0]  turnaround_max;
  logic [31:0] pictures;
  logic [31:0] cus;
  logic [31:0] scratch;
  logic        clear_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events_held <= '0;
    end else begin
      events_held <= events;
    end
  end

  assign error_events = {events_held.picture_mismatch, events_held.marker, events_held.reserved_kind,
                         events_held.illegal_field};
  assign error_clear  = (access_write && request_word == WORD_ERROR) ? request_data[3:0] : 4'b0;
  assign clear_request = access_write && request_word == WORD_CONTROL && request_data[0];

  // A set event wins over a clear of the same bit, and a new count wins
  // over CLEAR_MAX.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_bits      <= '0;
      turnaround_last <= '0;
      turnaround_max  <= '0;
      pictures        <= '0;
      cus             <= '0;
      scratch         <= SCRATCH_RESET;
      clear_max       <= 1'b0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_events;
      if (events_held.turnaround_valid) begin
        turnaround_last <= events_held.turnaround;
        if (clear_request || events_held.turnaround > turnaround_max) begin
          turnaround_max <= events_held.turnaround;
        end
      end else if (clear_request) begin
        turnaround_max <= '0;
      end
      if (events_held.picture_start) begin
        pictures <= pictures + 32'd1;
      end
      if (events_held.cu_done) begin
        cus <= cus + 32'd1;
      end
      if (access_write && request_word == WORD_SCRATCH) begin
        scratch <= request_data;
      end
      clear_max <= clear_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Metal revision
  // ---------------------------------------------------------------------------

  // One tie instance a bit, which synthesis keeps, so a metal-only change can
  // move a bit's loads to the tie of the other value placed beside it.
  logic [7:0] revision_metal;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_metal
    irec_metal_tie #(
      .VALUE (REVISION_METAL[bit_index])
    ) u_metal_tie (
      .value (revision_metal[bit_index])
    );
  end

  // Read multiplexer
  always_comb begin
    case (request_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CONFIG:     read_value = 32'(LANES);
      WORD_STATUS:     read_value = {30'b0, events_held.aligning, events_held.active};
      WORD_ERROR:      read_value = {28'b0, error_bits};
      WORD_TURNAROUND: read_value = {8'b0, turnaround_max, 8'b0, turnaround_last};
      WORD_PICTURES:   read_value = pictures;
      WORD_CUS:        read_value = cus;
      WORD_SCRATCH:    read_value = scratch;
      WORD_REVISION:   read_value = {16'b0, REVISION_BASE, revision_metal};
      default:         read_value = '0;
    endcase
  end

endmodule
