// Memory-port arbiter of the ECO revision, mapped on its own and placed into the base top by eco_arbiter.tcl.
// Register outputs come in as the scan flops' QN.
module ccc_top_eco_arbiter (
  input  logic       credit_available,
  input  logic       fill_wait,
  input  logic       write_back_wait,
  input  logic [2:0] write_back_count_n,
  input  logic       prefer_write_back_n,
  input  logic       rst_n,
  output logic       send_fill,
  output logic       send_write_back,
  output logic       prefer_write_back_next
);

  logic write_back_backlog;
  logic fill_first;

  assign write_back_backlog = ~write_back_count_n >= 3'd3;
  assign fill_first         = !write_back_backlog | prefer_write_back_n;

  assign send_fill       = credit_available & fill_wait & fill_first;
  assign send_write_back = credit_available & write_back_wait & !(fill_wait & fill_first);

  // Last kind sent, held when nothing is sent
  assign prefer_write_back_next = rst_n & (send_fill | (!send_write_back & !prefer_write_back_n));

endmodule
