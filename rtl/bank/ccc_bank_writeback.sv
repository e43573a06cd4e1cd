// Write-back buffers: two dirty victims waiting for their translation and the write-back lane.
// A buffer written while the other holds the same line waits until the older one has left the bank, so
// write-backs of one line reach the engine in eviction order. A faulting translation drops the buffer.
module ccc_bank_writeback (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // written at the end of M
  input  logic             write,
  input  logic [26:0]      write_line,
  input  logic [255:0]     write_data,

  output logic [1:0]       valid,
  output logic [1:0][26:0] line,
  output logic [1:0]       release_slot,

  // translation
  output logic [1:0]       xlate_want,
  input  logic [1:0]       xlate_sent,
  input  logic             xlate_done,
  input  logic             xlate_index,
  input  logic             xlate_fault,
  input  logic [34:0]      xlate_pa,
  output logic             fault_pulse,

  // write-back lane
  output logic             wb_valid,
  input  logic             wb_ready,
  output logic             wb_last,
  output logic [34:0]      wb_addr,
  output logic [127:0]     wb_data
);

  logic [1:0]        xlate_asked;
  logic [1:0]        pa_valid;
  logic [1:0]        wait_older;
  logic [1:0][34:0]  pa;
  logic [1:0][255:0] data;
  logic              write_slot;
  logic [1:0]        eligible;
  logic              lane_slot;
  logic              lane_accept;
  logic              lane_finish;
  logic [1:0]        line_clk;
  logic [1:0]        pa_clk;

  // Stage I reserved a buffer, so one is free here
  assign write_slot = valid[0];

  assign lane_accept = wb_valid && wb_ready;
  assign lane_finish = lane_accept && wb_last;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      xlate_want[s]   = valid[s] && !xlate_asked[s];
      eligible[s]     = valid[s] && pa_valid[s] && !wait_older[s] && !(wb_valid && (lane_slot == 1'(s)));
      release_slot[s] = (lane_finish && (lane_slot == 1'(s)))
                     || (xlate_done && xlate_fault && (xlate_index == 1'(s)));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
      end else if (write && (write_slot == 1'(s))) begin
        valid[s]       <= 1'b1;
        xlate_asked[s] <= 1'b0;
        pa_valid[s]    <= 1'b0;
        wait_older[s]  <= valid[1-s] && !release_slot[1-s] && (line[1-s] == write_line);
      end else begin
        if (release_slot[s])
          valid[s] <= 1'b0;
        if (xlate_sent[s])
          xlate_asked[s] <= 1'b1;
        if (xlate_done && !xlate_fault && (xlate_index == 1'(s)))
          pa_valid[s] <= 1'b1;
        if (release_slot[1-s])
          wait_older[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fault_pulse <= 1'b0;
    else
      fault_pulse <= xlate_done && xlate_fault;
  end

  // Line, data and physical address
  for (genvar s = 0; s < 2; s++) begin : g_slot
    ccc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (write && (write_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (line_clk[s])
    );

    ccc_clock_gate u_pa_gate (
      .clk         (clk),
      .enable      (xlate_done && !xlate_fault && (xlate_index == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (pa_clk[s])
    );

    logic [26:0]  line_q;
    logic [255:0] data_q;
    logic [34:0]  pa_q;

    always_ff @(posedge line_clk[s]) begin
      line_q <= write_line;
      data_q <= write_data;
    end

    always_ff @(posedge pa_clk[s]) begin
      pa_q <= xlate_pa;
    end

    assign line[s] = line_q;
    assign data[s] = data_q;
    assign pa[s]   = pa_q;
  end

  // Lane: two beats, low half first, then the next eligible buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_last  <= 1'b0;
    end else if (!wb_valid || lane_finish) begin
      wb_valid <= |eligible;
      wb_last  <= 1'b0;
    end else if (lane_accept) begin
      wb_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((!wb_valid || lane_finish) && (|eligible))
      lane_slot <= !eligible[0];
  end

  assign wb_addr = pa[lane_slot];
  assign wb_data = wb_last ? data[lane_slot][255:128] : data[lane_slot][127:0];

endmodule
