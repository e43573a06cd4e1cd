// 128x64 single-port second-level TLB SRAM
module ccc_sram_tlb (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_macro (
    .clk    (clk),
    .ce_in  (read_enable | write_enable),
    .we_in  (write_enable),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  always_ff @(posedge clk) begin
    assert (!(read_enable === 1'b1 && write_enable === 1'b1))
      else $error("ccc_sram_tlb: read and write in one cycle");
  end

endmodule
