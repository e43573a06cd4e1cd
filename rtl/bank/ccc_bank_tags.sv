// Tag SRAMs of the four ways with their pin registers
module ccc_bank_tags (
  input  logic             clk,
  input  logic             rst_n,

  // read, loaded at the end of I
  input  logic             read_load,
  input  logic [5:0]       read_set,

  // allocation, loaded at the end of C and written at the end of M
  input  logic             write_load,
  input  logic [3:0]       write_way,
  input  logic [5:0]       write_set,
  input  logic [20:0]      write_tag,

  output logic [3:0][20:0] tag
);

  logic [5:0]  set_q;
  logic        read_enable_q;
  logic [3:0]  write_enable_q;
  logic [20:0] write_tag_q;

  // Stage I leaves the slot of an allocation's write empty, so the two loads never meet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q  <= 1'b0;
      write_enable_q <= 4'd0;
    end else begin
      read_enable_q  <= read_load;
      write_enable_q <= write_way & {4{write_load}};
    end
  end

  always_ff @(posedge clk) begin
    if (write_load)
      set_q <= write_set;
    else if (read_load)
      set_q <= read_set;
    if (write_load)
      write_tag_q <= write_tag;
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    ccc_sram_tag u_sram (
      .clk          (clk),
      .read_enable  (read_enable_q),
      .write_enable (write_enable_q[w]),
      .addr         (set_q),
      .write_data   (write_tag_q),
      .read_data    (tag[w])
    );
  end

  always_ff @(posedge clk) begin
    assert (!(rst_n && read_load && write_load));
  end

endmodule
