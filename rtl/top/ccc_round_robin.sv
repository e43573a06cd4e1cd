// Round-robin arbiter in which the request after the last winner goes first
module ccc_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] last_winner;
  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic         seen;

  always_comb begin
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      after_last[i] = seen;
      seen          = seen | last_winner[i];
    end
  end

  assign masked = request & after_last;
  assign grant  = (|masked) ? (masked & (~masked + N'(1))) : (request & (~request + N'(1)));

  // Index 0 wins first after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= {1'b1, {(N-1){1'b0}}};
    end else if (advance && |request) begin
      last_winner <= grant;
    end
  end

endmodule
