// 64x21 single-port tag SRAM
module ccc_sram_tag (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [5:0]  addr,
  input  logic [20:0] write_data,
  output logic [20:0] read_data
);

  fakeram7_64x21 u_macro (
    .clk    (clk),
    .ce_in  (read_enable | write_enable),
    .we_in  (write_enable),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // One address: a read in the cycle of a write returns no tag
  always_ff @(posedge clk) begin
    assert (!(read_enable === 1'b1 && write_enable === 1'b1))
      else $error("ccc_sram_tag: read and write in one cycle");
  end

endmodule
