// Translation request register toward the miss-address unit; write-back buffers before MSHRs
module ccc_bank_xlate
  import ccc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       mshr_want,
  input  logic [3:0][26:0] mshr_line,
  input  logic [1:0]       writeback_want,
  input  logic [1:0][26:0] writeback_line,
  output logic [3:0]       mshr_sent,
  output logic [1:0]       writeback_sent,

  output logic             xlate_req_valid,
  input  logic             xlate_req_ready,
  output xlate_req_t       xlate_req_data
);

  logic       load;
  logic       any_want;
  xlate_req_t next_request;

  assign load     = !xlate_req_valid || xlate_req_ready;
  assign any_want = (|writeback_want) || (|mshr_want);

  always_comb begin
    next_request   = '0;
    mshr_sent      = 4'd0;
    writeback_sent = 2'd0;
    if (writeback_want[0]) begin
      next_request      = {1'b1, 2'd0, writeback_line[0]};
      writeback_sent[0] = load;
    end else if (writeback_want[1]) begin
      next_request      = {1'b1, 2'd1, writeback_line[1]};
      writeback_sent[1] = load;
    end else begin
      for (int i = 3; i >= 0; i--) begin
        if (mshr_want[i]) begin
          next_request = {1'b0, 2'(i), mshr_line[i]};
          mshr_sent    = 4'(load) << i;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      xlate_req_valid <= 1'b0;
    else if (load)
      xlate_req_valid <= any_want;
  end

  always_ff @(posedge clk) begin
    if (load && any_want)
      xlate_req_data <= next_request;
  end

endmodule
