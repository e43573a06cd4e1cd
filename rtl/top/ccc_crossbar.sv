// Request crossbar with a round-robin over the four ports for each bank. The front ends' P2
// registers drive it and the bank registers its input, so the spine wire sees one mux only.
module ccc_crossbar
  import ccc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // From the front ends' P2 registers
  input  logic      [PORTS-1:0]        port_valid,
  input  logic      [PORTS-1:0][1:0]   port_bank,
  input  bank_req_t [PORTS-1:0]        port_request,
  output logic      [PORTS-1:0]        port_go,

  // To the banks
  output logic      [BANKS-1:0]        bank_valid,
  input  logic      [BANKS-1:0]        bank_ready,
  output bank_req_t [BANKS-1:0]        bank_request
);

  logic [BANKS-1:0][PORTS-1:0] want;
  logic [PORTS-1:0]            grant [BANKS];
  logic [1:0]                  winner [BANKS];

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
      .advance (bank_ready[b]),
      .grant   (grant[b])
    );

    assign bank_valid[b] = |want[b];

    assign bank_request[b] = port_request[winner[b]];

  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      winner[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        winner[b] = winner[b] | (2'(p) & {2{grant[b][p]}});
      end
    end
  end

  // The bank's ready arrives late over the spine, so it enters only in this last term

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_go[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        port_go[p] = port_go[p] | (grant[b][p] & bank_ready[b]);
      end
    end
  end

endmodule
