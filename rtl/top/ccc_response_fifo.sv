// Two-entry response buffer for one bank, with a ready flop and a bypass when empty
module ccc_response_fifo
  import ccc_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,

  input  logic      in_valid,
  output logic      in_ready,
  input  bank_rsp_t in_data,

  output logic      out_valid,
  output bank_rsp_t out_data,
  input  logic      out_take,

  output logic      empty
);

  bank_rsp_t  entry [2];
  logic [1:0] count;
  logic [1:0] count_next;
  logic       read_pointer;
  logic       write_pointer;
  logic       arrival;
  logic       stored;
  logic       push;
  logic       pop;

  assign arrival   = in_valid & in_ready;
  assign stored    = count != 2'd0;
  assign out_valid = stored | arrival;
  assign out_data  = stored ? entry[read_pointer] : in_data;
  assign pop       = stored & out_take;
  assign push      = arrival & !(!stored & out_take);
  assign empty     = !stored;

  always_comb begin
    count_next = count;
    if (push) begin
      count_next = count_next + 2'd1;
    end
    if (pop) begin
      count_next = count_next - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

  // A response may arrive in the cycle after ready was computed, so ready needs one free entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      count         <= count_next;
      read_pointer  <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      in_ready      <= count_next != 2'd2;
    end
  end

endmodule
