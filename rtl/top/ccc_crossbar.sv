// Request crossbar with a round-robin over the four ports for each bank. It arbitrates among
// the front ends' queue heads and loads the winner into the bank's register slice, whose
// flops drive the bank's pins across the spine. The arbiter advances while the slice's spare
// entry is empty, which is a flop, so the bank's ready reaches only the slice.
module ccc_crossbar
  import ccc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // From the front ends' queue heads
  input  logic      [PORTS-1:0]        port_valid,
  input  logic      [PORTS-1:0][1:0]   port_bank,
  input  bank_req_t [PORTS-1:0]        port_request,
  output logic      [PORTS-1:0]        port_go,

  // To the banks
  output logic      [BANKS-1:0]        bank_valid,
  input  logic      [BANKS-1:0]        bank_ready,
  output bank_req_t [BANKS-1:0]        bank_request,

  output logic                         idle
);

  logic      [BANKS-1:0][PORTS-1:0] want;
  logic      [PORTS-1:0]            grant [BANKS];
  logic      [1:0]                  winner [BANKS];
  logic      [BANKS-1:0]            slice_ready;
  logic      [BANKS-1:0]            slice_empty;
  bank_req_t [BANKS-1:0]            selected;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    for (genvar p = 0; p < PORTS; p++) begin : g_want
      assign want[b][p] = port_valid[p] && (port_bank[p] == 2'(b));
    end

    ccc_round_robin #(
      .N (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (want[b]),
      .advance (slice_ready[b]),
      .grant   (grant[b])
    );

    assign selected[b] = port_request[winner[b]];

    ccc_register_slice #(
      .WIDTH ($bits(bank_req_t))
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (|want[b]),
      .in_ready  (slice_ready[b]),
      .in_data   (selected[b]),
      .out_valid (bank_valid[b]),
      .out_ready (bank_ready[b]),
      .out_data  (bank_request[b]),
      .empty     (slice_empty[b])
    );

  end

  assign idle = &slice_empty;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      winner[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        winner[b] = winner[b] | (2'(p) & {2{grant[b][p]}});
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_go[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        port_go[p] = port_go[p] | (grant[b][p] & slice_ready[b]);
      end
    end
  end

endmodule
