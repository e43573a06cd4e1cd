// Register port on reg_clk, with the pin registers and the four-phase handshake.
// The request level crosses to clk through a synchroniser while the address and data stay
// held in the pin registers, and the core's acknowledge and ready levels come back the same way.
// After a core reset the core raises a restart level, and we send our synchronised copy of it
// straight back, which tells the core that we see its ready level low.
// The port waits for the acknowledge to fall before it forwards a new request, so a stale
// acknowledge left over from a reset of either side is never taken for a new one. A core
// reset shows here as the ready level falling, and as the acknowledge falling early. An access
// already acknowledged is then complete and is not repeated. One still waiting is withdrawn:
// the request level falls, and it rises again once the core is ready, so the core performs the
// access once with the lines that the requester still holds. An acknowledge that arrives while
// the access is withdrawn completes it.
module ccc_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Register port pins
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // Toward the core
  output logic        request_level,
  output logic        held_write,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata,
  input  logic        ready_level,
  input  logic        restart_level,
  output logic        restart_ack_level
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    ACKED,
    RELEASE,
    ABANDON,
    RETRY,
    HELD
  } state_t;

  state_t state;
  state_t state_next;
  logic   request_pin;
  logic   ack_sync;
  logic   ready_sync;

  // Pin registers
  always_ff @(posedge reg_clk) begin
    held_write <= csr_write;
    held_addr  <= csr_addr;
    held_wdata <= csr_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= csr_req;
    end
  end

  ccc_sync u_ack_sync (
    .clk      (reg_clk),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  ccc_sync u_ready_sync (
    .clk      (reg_clk),
    .async_in (ready_level),
    .sync_out (ready_sync)
  );

  // Restart level, returned to the core
  ccc_sync u_restart_sync (
    .clk      (reg_clk),
    .async_in (restart_level),
    .sync_out (restart_ack_level)
  );

  // Handshake
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_pin && !ack_sync && ready_sync) begin
          state_next = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (!request_pin) begin
          state_next = IDLE;
        end else if (ack_sync) begin
          state_next = ACKED;
        end else if (!ready_sync) begin
          state_next = RETRY;
        end
      end
      ACKED: begin
        if (!ack_sync) begin
          state_next = ABANDON;
        end else if (!request_pin) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!ack_sync) begin
          state_next = IDLE;
        end
      end
      RETRY: begin
        if (ack_sync) begin
          state_next = HELD;
        end else if (!request_pin) begin
          state_next = IDLE;
        end else if (ready_sync) begin
          state_next = WAIT_ACK;
        end
      end
      HELD: begin
        if (!request_pin) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (!request_pin) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state         <= IDLE;
      request_level <= 1'b0;
      csr_ack       <= 1'b0;
    end else begin
      state         <= state_next;
      request_level <= (state_next == WAIT_ACK) || (state_next == ACKED);
      csr_ack       <= (state_next == ACKED) || (state_next == RELEASE) || (state_next == HELD);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_rdata <= '0;
    end else if ((state == WAIT_ACK || state == RETRY) && ack_sync) begin
      csr_rdata <= ack_rdata;
    end
  end

endmodule
