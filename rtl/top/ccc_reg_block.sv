// Core side of the register port. It holds CTRL, STATUS and the surface enables, and drives
// the write bus to the two surface-table copies. An access is taken when the synchronised request level is
// seen, then decoded, issued on the bus, collected from the copies' read registers and
// acknowledged with a level that stays up until the request falls.
// A reset lowers the ready level and starts a restart handshake with the port that goes on through
// the reset, and ready rises again only once the port has returned the restart level and the request
// level is low. The returned level shows that the port has seen ready low, so no access is performed
// twice or with lines that the requester changed after its acknowledge.
module ccc_reg_block
  import ccc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // From the register port on reg_clk
  input  logic                request_level,
  input  logic                held_write,
  input  logic [15:0]         held_addr,
  input  logic [31:0]         held_wdata,
  output logic                ack_level,
  output logic [31:0]         ack_rdata,
  output logic                ready_level,
  output logic                restart_level,
  input  logic                restart_ack_level,

  // Surface-table write bus and read data
  output logic                table_write,
  output logic [2:0]          table_entry,
  output logic [2:0]          table_field,
  output logic [31:0]         table_data,
  input  logic [31:0]         match_read_data,
  input  logic [31:0]         control_read_data,
  output logic [SURFACES-1:0] surface_enable,

  // Flush and status
  output logic                flush_start,
  input  logic                flush_busy,
  input  logic [BANKS-1:0]    wb_fault
);

  // Surface fields
  localparam logic [2:0] FIELD_ENABLE = 3'd0;
  localparam logic [2:0] FIELD_LAST   = 3'd5;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    ISSUE,
    COLLECT,
    ACK
  } state_t;

  typedef enum logic [1:0] {
    RESTART_CLEAR,
    RESTART_RAISED,
    RESTART_DONE,
    RESTART_OPEN
  } restart_t;

  state_t      state;
  // The restart state has no reset and keeps its two-bit code, in which every value is a state, so the
  // handshake goes on from any power-up or scan-shift value. The one-hot code that synthesis would give
  // it has values that are no state, and no reset would leave them.
  (* fsm_encoding = "none" *)
  restart_t    restart_state;
  restart_t    restart_next;
  logic        request_sync;
  logic        restart_ack_sync;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  ccc_sync u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  ccc_sync u_restart_ack_sync (
    .clk      (clk),
    .async_in (restart_ack_level),
    .sync_out (restart_ack_sync)
  );

  // Restart handshake
  // A reset that finds the block open starts the handshake again, and one that finds it under way or
  // done lets it go on, because ready has stayed low since it started. It starts by waiting for the
  // returned level to fall, since a reset during an earlier restart can leave that level high.
  always_comb begin
    restart_next = restart_state;
    case (restart_state)
      RESTART_CLEAR: begin
        if (!restart_ack_sync) begin
          restart_next = RESTART_RAISED;
        end
      end
      RESTART_RAISED: begin
        if (restart_ack_sync) begin
          restart_next = RESTART_DONE;
        end
      end
      RESTART_DONE: begin
        if (ready_level) begin
          restart_next = RESTART_OPEN;
        end
      end
      // RESTART_OPEN, and the unknown state of a simulation before its first reset
      default: begin
        if (!rst_n) begin
          restart_next = RESTART_CLEAR;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    restart_state <= restart_next;
    restart_level <= (restart_next == RESTART_RAISED);
  end

  // Sequence of one access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= WAIT_LOW;
      ack_level   <= 1'b0;
      ready_level <= 1'b0;
    end else begin
      case (state)
        // The request level is checked at least one cycle after the returned restart level. Both
        // leave the port at one reg_clk edge and their skew is bounded to one core period, so a
        // request that the port raised before it saw ready low is still seen high here.
        WAIT_LOW: begin
          if (restart_state == RESTART_DONE && !request_sync) begin
            state       <= IDLE;
            ready_level <= 1'b1;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          state <= COLLECT;
        end
        COLLECT: begin
          state     <= ACK;
          ack_level <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state     <= IDLE;
            ack_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // The requester holds these while the level is high, and the synchroniser has delayed the
  // level behind them, so they are stable when sampled here.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // Address decode
  logic       is_ctrl;
  logic       is_status;
  logic       is_surface;
  logic [2:0] entry;
  logic [2:0] field;
  logic       entry_write;
  logic       field_ignored;

  assign entry         = access_addr[7:5];
  assign field         = access_addr[4:2];
  assign is_ctrl       = access_addr == 16'h0000;
  assign is_status     = access_addr == 16'h0004;
  assign is_surface    = (access_addr[15:8] == 8'h01) && (access_addr[1:0] == 2'b00) && (field <= FIELD_LAST);
  assign entry_write   = (state == DECODE) && access_write && is_surface;
  assign field_ignored = entry_write && (field != FIELD_ENABLE) && surface_enable[entry];

  // Local registers
  logic       write_ignored;
  logic       write_back_fault;
  logic [BANKS-1:0] wb_fault_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_fault_pulse <= '0;
    end else begin
      wb_fault_pulse <= wb_fault;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surface_enable   <= '0;
      write_ignored    <= 1'b0;
      write_back_fault <= 1'b0;
      flush_start      <= 1'b0;
    end else begin
      flush_start <= (state == DECODE) && access_write && is_ctrl && access_wdata[0] && !flush_busy;
      if (entry_write && field == FIELD_ENABLE) begin
        surface_enable[entry] <= access_wdata[0];
      end
      if (field_ignored) begin
        write_ignored <= 1'b1;
      end else if ((state == DECODE) && access_write && is_status && access_wdata[1]) begin
        write_ignored <= 1'b0;
      end
      if (|wb_fault_pulse) begin
        write_back_fault <= 1'b1;
      end else if ((state == DECODE) && access_write && is_status && access_wdata[2]) begin
        write_back_fault <= 1'b0;
      end
    end
  end

  // Table bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_entry <= '0;
      table_field <= '0;
      table_data  <= '0;
    end else begin
      table_write <= entry_write && (field != FIELD_ENABLE) && !surface_enable[entry];
      if (state == DECODE) begin
        table_entry <= entry;
        table_field <= field;
        table_data  <= access_wdata;
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!access_write) begin
      if (is_status) begin
        read_value = {29'd0, write_back_fault, write_ignored, flush_busy};
      end else if (is_surface && field == FIELD_ENABLE) begin
        read_value = {31'd0, surface_enable[entry]};
      end else if (is_surface) begin
        read_value = match_read_data | control_read_data;
      end
    end
  end

  // The read data has no reset: it changes only in COLLECT, ahead of the acknowledge that the port
  // loads it on, so it stays stable while the port may load it across a core reset as well.
  always_ff @(posedge clk) begin
    if (state == COLLECT) begin
      ack_rdata <= read_value;
    end
  end

endmodule
