// Bank input register pair on the crossbar side
module ccc_bank_input
  import ccc_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,

  input  logic      req_valid,
  output logic      req_ready,
  input  bank_req_t req_data,

  output logic      head_valid,
  output bank_req_t head_data,
  input  logic      head_pop
);

  bank_req_t  entry [2];
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;
  logic       push;

  assign push       = req_valid & req_ready;
  assign head_valid = count != 2'd0;
  assign head_data  = entry[read_pointer];

  always_comb begin
    count_next = count;
    if (push && !head_pop)
      count_next = count + 2'd1;
    else if (!push && head_pop)
      count_next = count - 2'd1;
  end

  // Ready is a flop, so the second entry takes the request that arrives while the head waits at I
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      req_ready     <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ head_pop;
      req_ready     <= count_next != 2'd2;
    end
  end

  // Request data goes straight from the pins into these flops
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= req_data;
  end

endmodule
