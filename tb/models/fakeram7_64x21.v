// Simulation model of the 64x21 single-port SRAM; a write replaces the word
module fakeram7_64x21 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [5:0]  addr_in,
  input      [20:0] wd_in,
  output reg [20:0] rd_out
);

  reg [20:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
