// Write-back queue of the memory engine. It holds four lines in arrival order, fed by
// three 128-bit lanes (the merged west lane, bank 1 and bank 3). One lane owns the tail
// from its first beat to its last, and the handshake of the last beat is the entry.
// The lane readies are flops, set one cycle ahead for the lane that will own the tail.
module ccc_wb_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Lanes
  input  logic [2:0]        lane_valid,
  output logic [2:0]        lane_ready,
  input  logic [2:0]        lane_last,
  input  logic [2:0][34:0]  lane_addr,
  input  logic [2:0][127:0] lane_data,

  // Head
  output logic [34:0]       head_addr,
  output logic [255:0]      head_data,
  input  logic              head_pop,

  // Queued addresses and the one in flight on a lane, for the fill eligibility check
  output logic [3:0]        entry_valid,
  output logic [3:0][34:0]  entry_addr,
  output logic              enter_valid,
  output logic [34:0]       enter_addr,

  output logic [2:0]        write_back_count,
  output logic              empty
);

  // Tail ownership
  logic [1:0]   owner;
  logic [1:0]   owner_next;
  logic         locked;
  logic         locked_next;
  logic         owner_valid;
  logic         owner_last;
  logic [127:0] owner_data;
  logic         handshake;
  logic         first_beat;
  logic         last_beat;

  assign owner_valid = lane_valid[owner];
  assign owner_last  = lane_last[owner];
  assign owner_data  = lane_data[owner];
  assign handshake   = |(lane_valid & lane_ready);
  assign first_beat  = handshake & !owner_last;
  assign last_beat   = handshake & owner_last;
  assign locked_next = first_beat ? 1'b1 : (last_beat ? 1'b0 : locked);

  // A lane holds its address on both beats, so the write-back in flight is known from its first beat. The
  // eligibility check compares that register rather than the lane, which keeps the spine wire off the arbiter.
  logic [34:0] flight_addr;

  always_ff @(posedge clk) begin
    if (first_beat) begin
      flight_addr <= lane_addr[owner];
    end
  end

  assign enter_valid = locked;
  assign enter_addr  = flight_addr;

  // Next owner, the first lane after the current one with a beat waiting
  logic [1:0] lane_after;
  logic [1:0] lane_after_next;

  assign lane_after      = (owner == 2'd2) ? 2'd0 : owner + 2'd1;
  assign lane_after_next = (lane_after == 2'd2) ? 2'd0 : lane_after + 2'd1;

  always_comb begin
    owner_next = owner;
    if (!locked_next && !(owner_valid && !last_beat)) begin
      if (lane_valid[lane_after]) begin
        owner_next = lane_after;
      end else if (lane_valid[lane_after_next]) begin
        owner_next = lane_after_next;
      end
    end
  end

  // Entries
  logic [1:0] tail;
  logic [1:0] head_pointer;
  logic [2:0] count_next;
  logic       space_next;

  logic [3:0][127:0] entry_low;
  logic [3:0][127:0] entry_high;

  for (genvar j = 0; j < 4; j++) begin : g_entry

    logic         low_clk;
    logic         high_clk;
    logic [127:0] low;
    logic [127:0] high;
    logic [34:0]  addr;

    ccc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (first_beat && tail == 2'(j)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    ccc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (last_beat && tail == 2'(j)),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= owner_data;
    end

    always_ff @(posedge high_clk) begin
      high <= owner_data;
      addr <= enter_addr;
    end

    assign entry_low[j]  = low;
    assign entry_high[j] = high;
    assign entry_addr[j] = addr;

  end

  assign head_addr  = entry_addr[head_pointer];
  assign head_data  = {entry_high[head_pointer], entry_low[head_pointer]};
  assign count_next = write_back_count + 3'(last_beat) - 3'(head_pop);
  assign space_next = count_next != 3'd4;
  assign empty      = (write_back_count == 3'd0) && !locked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner            <= '0;
      locked           <= 1'b0;
      tail             <= '0;
      head_pointer     <= '0;
      write_back_count <= '0;
      entry_valid      <= '0;
      lane_ready       <= '0;
    end else begin
      owner            <= owner_next;
      locked           <= locked_next;
      tail             <= tail + 2'(last_beat);
      head_pointer     <= head_pointer + 2'(head_pop);
      write_back_count <= count_next;
      for (int j = 0; j < 4; j++) begin
        if (last_beat && tail == 2'(j)) begin
          entry_valid[j] <= 1'b1;
        end else if (head_pop && head_pointer == 2'(j)) begin
          entry_valid[j] <= 1'b0;
        end
      end
      for (int l = 0; l < 3; l++) begin
        lane_ready[l] <= (owner_next == 2'(l)) && (locked_next || space_next);
      end
    end
  end

endmodule
