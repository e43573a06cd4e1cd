// Memory-port arbiter between the fill queue's head and the write-back queue's head.
// When both wait, the kind that was not sent last goes, and the flop that records the
// last kind changes only on a send.
module ccc_mem_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic credit_available,
  input  logic fill_wait,
  input  logic write_back_wait,
  output logic send_fill,
  output logic send_write_back
);

  logic prefer_write_back;
  logic fill_first;

  assign fill_first      = !write_back_wait | !prefer_write_back;
  assign send_fill       = credit_available & fill_wait & fill_first;
  assign send_write_back = credit_available & write_back_wait & !(fill_wait & fill_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_write_back <= 1'b0;
    end else if (send_fill) begin
      prefer_write_back <= 1'b1;
    end else if (send_write_back) begin
      prefer_write_back <= 1'b0;
    end
  end

endmodule
