// Two-entry register slice toward a partition input. Valid and data leave from the head flops,
// and the upstream ready is the spare entry's empty flop, so a request that the partition
// refuses waits in the spare entry. The partition's ready only picks between next states formed
// from flops and the upstream side. The data flops are not clock gated: behind their own gates
// the tree clocked them about 35 ps ahead of the other registers, which the path from the
// arbiters could not afford.
module ccc_register_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             stay_spare;
  logic             head_load;

  assign push       = in_valid & in_ready;
  assign stay_spare = spare_valid | (out_valid & push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= out_ready ? (spare_valid | push) : (out_valid | push);
      spare_valid <= !out_ready & stay_spare;
    end
  end

  assign in_ready = !spare_valid;

  // Head loads whenever it is empty or leaving, from the spare entry first
  assign head_load = out_ready | !out_valid;

  always_ff @(posedge clk) begin
    if (head_load)
      out_data <= spare_valid ? spare_data : in_data;
  end

  // The spare entry is empty whenever the upstream ready is high
  always_ff @(posedge clk) begin
    if (in_ready)
      spare_data <= in_data;
  end

  assign empty = !out_valid;

endmodule
