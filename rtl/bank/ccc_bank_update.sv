// M-stage line path: forward, field decode and insert, with the M output and W line registers
module ccc_bank_update (
  input  logic         clk,

  input  logic [255:0] lookup_line,
  input  logic         forward_recent,
  input  logic         forward_older,
  input  logic [5:0]   tile,
  input  logic [3:0]   state,
  input  logic         insert,
  input  logic         zero,
  input  logic         fill,
  input  logic [255:0] fill_line,

  output logic [255:0] current_line,
  output logic [3:0]   old_state
);

  logic [255:0] recent_q;
  logic [255:0] older_q;
  logic [255:0] next_line;
  logic [63:0]  tile_select;

  always_comb begin
    for (int t = 0; t < 64; t++)
      tile_select[t] = tile == 6'(t);
  end

  // Forward: n-1 from the M output register, n-2 from W, else the C register
  always_comb begin
    if (forward_recent)
      current_line = recent_q;
    else if (forward_older)
      current_line = older_q;
    else
      current_line = lookup_line;
  end

  // Field decode
  always_comb begin
    old_state = 4'd0;
    for (int t = 0; t < 64; t++)
      old_state = old_state | (current_line[4*t +: 4] & {4{tile_select[t]}});
  end

  // Insert
  always_comb begin
    for (int t = 0; t < 64; t++) begin
      if (fill)
        next_line[4*t +: 4] = fill_line[4*t +: 4];
      else if (zero)
        next_line[4*t +: 4] = 4'd0;
      else if (insert && tile_select[t])
        next_line[4*t +: 4] = state;
      else
        next_line[4*t +: 4] = current_line[4*t +: 4];
    end
  end

  always_ff @(posedge clk) begin
    recent_q <= next_line;
    older_q  <= recent_q;
  end

endmodule
