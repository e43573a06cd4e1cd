// Bank response queue toward the return crossbar
module ccc_bank_response
  import ccc_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,

  input  logic      push,
  input  bank_rsp_t push_data,

  output logic      rsp_valid,
  input  logic      rsp_ready,
  output bank_rsp_t rsp_data
);

  localparam int DEPTH = 8;

  bank_rsp_t  entry [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [3:0] count_next;
  logic       pop;

  assign pop      = rsp_valid & rsp_ready;
  assign rsp_data = entry[read_pointer];

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 4'd1;
    else if (!push && pop)
      count_next = count - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      rsp_valid     <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer  <= read_pointer + {2'd0, pop};
      rsp_valid     <= count_next != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

endmodule
