// =============================================================================
// irec_register_port.sv  Register port handshake front end
// =============================================================================

module irec_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // To the register bank, held while the request is raised
  output logic        port_reset_n,
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_word,
  output logic [31:0] request_data,

  // From and to the register bank, in clk
  input  logic        bank_ack,
  input  logic [31:0] bank_rdata,
  input  logic        bank_held,
  output logic        held_seen
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    RELEASE
  } state_t;

  state_t state;
  logic   req_sampled;
  logic   bank_ack_sync;
  logic   bank_held_sync;

  // Port reset and request
  always_ff @(posedge reg_clk) begin
    port_reset_n <= reg_rst_n;
  end

  always_ff @(posedge reg_clk) begin
    if (!port_reset_n) begin
      req_sampled <= 1'b0;
    end else begin
      req_sampled <= reg_req;
    end
  end

  irec_sync u_ack_sync (
    .clk      (reg_clk),
    .async_in (bank_ack),
    .sync_out (bank_ack_sync)
  );

  irec_sync u_held_sync (
    .clk      (reg_clk),
    .async_in (bank_held),
    .sync_out (bank_held_sync)
  );

  // The bank leaves its hold only once it sees held_seen with the request
  // low. held_seen rises on the edge that drops a waiting request, so the
  // request is low by the time the bank sees it.
  always_ff @(posedge reg_clk) begin
    if (!port_reset_n) begin
      held_seen <= 1'b0;
    end else begin
      held_seen <= bank_held_sync;
    end
  end

  // Four-phase handshake with the bank
  // The bank acknowledge must have fallen before a new request is raised, so
  // an acknowledge left over from before a port reset is never taken. While
  // the bank holds after a core reset, a waiting request is dropped and
  // raised again once the hold ends. An acknowledge that has already reached
  // the synchronizer is still taken.
  always_ff @(posedge reg_clk) begin
    if (!port_reset_n) begin
      state     <= IDLE;
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sampled & ~bank_ack_sync & ~bank_held_sync) begin
            request <= 1'b1;
            state   <= REQUEST;
          end
        end
        REQUEST: begin
          if (bank_ack_sync) begin
            reg_rdata <= bank_rdata;
            reg_ack   <= 1'b1;
            state     <= ACKNOWLEDGE;
          end else if (bank_held_sync) begin
            request <= 1'b0;
            state   <= IDLE;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_sampled) begin
            request <= 1'b0;
            state   <= RELEASE;
          end
        end
        default: begin
          if (!bank_ack_sync) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // Access fields
  // The master holds them while its request is raised, so they are taken
  // from the port in the cycle the request is passed on.
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && req_sampled) begin
      request_write <= reg_we;
      request_word  <= reg_addr[7:2];
      request_data  <= reg_wdata;
    end
  end

endmodule
