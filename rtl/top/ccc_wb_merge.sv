// Merges the write-back lanes of the two west banks (0 and 2) into one lane in the spine.
// The lane stays with one bank from its first beat to its last, and passes to the other
// bank after a last beat or while the owner has nothing to send.
module ccc_wb_merge (
  input  logic              clk,
  input  logic              rst_n,

  // Banks 0 and 2, in that order
  input  logic [1:0]        bank_valid,
  output logic [1:0]        bank_ready,
  input  logic [1:0]        bank_last,
  input  logic [1:0][34:0]  bank_addr,
  input  logic [1:0][127:0] bank_data,

  // Merged lane
  output logic              lane_valid,
  input  logic              lane_ready,
  output logic              lane_last,
  output logic [34:0]       lane_addr,
  output logic [127:0]      lane_data
);

  logic owner;
  logic locked;
  logic handshake;
  logic locked_next;

  assign lane_valid = bank_valid[owner];
  assign lane_last  = bank_last[owner];
  assign lane_addr  = bank_addr[owner];
  assign lane_data  = bank_data[owner];

  assign bank_ready[0] = (owner == 1'b0) & lane_ready;
  assign bank_ready[1] = (owner == 1'b1) & lane_ready;

  assign handshake   = lane_valid & lane_ready;
  assign locked_next = handshake ? !lane_last : locked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner  <= 1'b0;
      locked <= 1'b0;
    end else begin
      locked <= locked_next;
      if (!locked_next && (handshake || !lane_valid) && bank_valid[!owner]) begin
        owner <= !owner;
      end
    end
  end

endmodule
