// Miss status holding registers: four missing lines with their translations and fill requests.
// An MSHR is taken at M by a miss, translated through the miss-address unit, and its fill request waits for any
// write-back of the same line that is still pending in the bank. An MSHR taken by a missing CLEAR_LINE sends no
// translation and no fill. The install op (FILL, fault or allocate) frees it at M.
module ccc_bank_mshr
  import ccc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // taken and freed at M
  input  logic             allocate,
  input  logic [26:0]      allocate_line,
  input  logic             allocate_no_fill,
  output logic             any_free,
  output logic [1:0]       free_index,
  input  logic             release_mshr,
  input  logic [1:0]       release_index,

  // install op issued at I
  input  logic             install,
  input  logic [1:0]       install_index,

  output logic [3:0]       valid,
  output logic [3:0][26:0] line,
  output logic [3:0]       installing,
  output logic [3:0]       fault,
  output logic [3:0]       fault_pending,

  // write-backs pending in the bank
  input  logic [1:0]       writeback_valid,
  input  logic [1:0][26:0] writeback_line,
  input  logic [1:0]       writeback_release,

  // translation
  output logic [3:0]       xlate_want,
  input  logic [3:0]       xlate_sent,
  input  logic             xlate_done,
  input  logic [1:0]       xlate_index,
  input  logic             xlate_fault,
  input  logic [34:0]      xlate_pa,

  // fill request
  output logic             fill_req_valid,
  input  logic             fill_req_ready,
  output fill_req_t        fill_req_data
);

  logic [3:0]       no_fill;
  logic [3:0]       xlate_asked;
  logic [3:0]       pa_valid;
  logic [3:0]       fill_sent;
  logic [1:0]       hold [4];
  logic [3:0][34:0] pa;
  logic [1:0]       allocate_hold;
  logic [3:0]       fill_want;
  logic [1:0]       fill_index;
  logic             fill_load;
  logic [3:0]       line_clk;
  logic [3:0]       pa_clk;

  // Lowest free MSHR
  always_comb begin
    free_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!valid[i])
        free_index = 2'(i);
    end
  end

  assign any_free = !(&valid);

  // A new miss waits for every write-back of its line still in the bank
  always_comb begin
    for (int s = 0; s < 2; s++)
      allocate_hold[s] = writeback_valid[s] && !writeback_release[s] && (writeback_line[s] == allocate_line);
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      xlate_want[i]    = valid[i] && !no_fill[i] && !xlate_asked[i];
      fill_want[i]     = valid[i] && pa_valid[i] && !fill_sent[i] && (hold[i] == 2'd0);
      fault_pending[i] = valid[i] && fault[i] && !installing[i];
    end
  end

  always_comb begin
    fill_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (fill_want[i])
        fill_index = 2'(i);
    end
  end

  assign fill_load = !fill_req_valid || fill_req_ready;

  // Status
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else begin
        if (allocate && (free_index == 2'(i))) begin
          valid[i]       <= 1'b1;
          no_fill[i]     <= allocate_no_fill;
          xlate_asked[i] <= 1'b0;
          pa_valid[i]    <= 1'b0;
          fault[i]       <= 1'b0;
          fill_sent[i]   <= 1'b0;
          installing[i]  <= 1'b0;
          hold[i]        <= allocate_hold;
        end else begin
          if (release_mshr && (release_index == 2'(i)))
            valid[i] <= 1'b0;
          if (install && (install_index == 2'(i)))
            installing[i] <= 1'b1;
          if (xlate_sent[i])
            xlate_asked[i] <= 1'b1;
          if (xlate_done && (xlate_index == 2'(i))) begin
            pa_valid[i] <= !xlate_fault;
            fault[i]    <= xlate_fault;
          end
          if (fill_load && (|fill_want) && (fill_index == 2'(i)))
            fill_sent[i] <= 1'b1;
          hold[i] <= hold[i] & ~writeback_release;
        end
      end
    end
  end

  // Line and physical address
  for (genvar i = 0; i < 4; i++) begin : g_mshr
    ccc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (allocate && (free_index == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (line_clk[i])
    );

    ccc_clock_gate u_pa_gate (
      .clk         (clk),
      .enable      (xlate_done && (xlate_index == 2'(i)) && !xlate_fault),
      .test_enable (scan_en),
      .gated_clk   (pa_clk[i])
    );

    logic [26:0] line_q;
    logic [34:0] pa_q;

    always_ff @(posedge line_clk[i]) begin
      line_q <= allocate_line;
    end

    always_ff @(posedge pa_clk[i]) begin
      pa_q <= xlate_pa;
    end

    assign line[i] = line_q;
    assign pa[i]   = pa_q;
  end

  // Fill request register
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_req_valid <= 1'b0;
    else if (fill_load)
      fill_req_valid <= |fill_want;
  end

  always_ff @(posedge clk) begin
    if (fill_load && (|fill_want)) begin
      fill_req_data.mshr <= fill_index;
      fill_req_data.pa   <= pa[fill_index];
    end
  end

endmodule
