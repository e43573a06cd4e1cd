// Drains one bank's four return-buffer lines to its 128-bit fill lane, low half first.
// The lane register is also the register stage after the read mux.
module ccc_fill_lane (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        line_full,
  input  logic [3:0][255:0] line_data,
  output logic [3:0]        line_drained,

  output logic              lane_valid,
  input  logic              lane_ready,
  output logic              lane_last,
  output logic [1:0]        lane_mshr,
  output logic [127:0]      lane_data
);

  logic       active;
  logic [1:0] select;
  logic       beat;
  logic       load;
  logic       finish;
  logic [3:0] waiting;
  logic [1:0] first_waiting;

  assign load   = active & (!lane_valid | lane_ready);
  assign finish = load & beat;

  always_comb begin
    line_drained = '0;
    line_drained[select] = finish;
  end

  // The line being finished still shows full in this cycle
  assign waiting = line_full & ~line_drained;

  always_comb begin
    first_waiting = '0;
    for (int i = 3; i >= 0; i--) begin
      if (waiting[i]) begin
        first_waiting = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      select     <= '0;
      beat       <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      if (!active || finish) begin
        active <= |waiting;
        select <= first_waiting;
      end
      if (load) begin
        beat <= !beat;
      end
      if (load) begin
        lane_valid <= 1'b1;
      end else if (lane_ready) begin
        lane_valid <= 1'b0;
      end
    end
  end

  logic [255:0] selected_line;

  assign selected_line = line_data[select];

  always_ff @(posedge clk) begin
    if (load) begin
      lane_last <= beat;
      lane_mshr <= select;
      lane_data <= beat ? selected_line[255:128] : selected_line[127:0];
    end
  end

endmodule
