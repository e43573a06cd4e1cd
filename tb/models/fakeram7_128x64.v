// Simulation model of the 128x64 single-port SRAM, from its LEF and Liberty pins
module fakeram7_128x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [6:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
