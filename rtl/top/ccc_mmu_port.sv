// MMU pin registers. The request side is a two-entry buffer whose head is the output register
// at the pins. mmu_req_ready goes straight into that buffer's hold logic, because a ready
// seen only a cycle later would send the head twice. The TLB sees a ready flop, and its valid
// and data reach the buffer's flops through one gate each: the spare entry is empty whenever
// that ready is high, so it loads the TLB's pins in every such cycle.
module ccc_mmu_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TLB side
  input  logic        tlb_req_valid,
  output logic        tlb_req_ready,
  input  logic [37:0] tlb_req_data,
  output logic        tlb_rsp_valid,
  output logic [63:0] tlb_rsp_data,

  // MMU pins
  output logic        mmu_req_valid,
  input  logic        mmu_req_ready,
  output logic [39:0] mmu_req_data,
  input  logic        mmu_rsp_valid,
  input  logic [63:0] mmu_rsp_data
);

  // Request buffer, with the next states for a request arriving from the TLB and for none
  logic        spare_valid;
  logic [37:0] spare_data;
  logic [37:0] head_data;
  logic        head_free;
  logic        head_from_spare;
  logic        head_from_tlb;
  logic        arrive_head;
  logic        arrive_spare;
  logic        idle_head;
  logic        idle_spare;

  assign head_free       = !mmu_req_valid | mmu_req_ready;
  assign head_from_spare = head_free & spare_valid;
  assign head_from_tlb   = head_free & !spare_valid & tlb_req_ready;

  assign arrive_head  = !head_free | spare_valid | tlb_req_ready;
  assign arrive_spare = head_free ? spare_valid & tlb_req_ready : spare_valid | tlb_req_ready;
  assign idle_head    = !head_free | spare_valid;
  assign idle_spare   = !head_free & spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mmu_req_valid <= 1'b0;
      spare_valid   <= 1'b0;
      tlb_req_ready <= 1'b0;
    end else begin
      mmu_req_valid <= tlb_req_valid ? arrive_head : idle_head;
      spare_valid   <= tlb_req_valid ? arrive_spare : idle_spare;
      tlb_req_ready <= tlb_req_valid ? !arrive_spare : !idle_spare;
    end
  end

  logic head_clk;
  logic spare_clk;

  ccc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_tlb | head_from_spare),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : tlb_req_data;
  end

  // The TLB has walk slots 0 to 3, so the slot's upper two bits are 0 and get no flops
  assign mmu_req_data = {2'b00, head_data};

  ccc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (tlb_req_ready),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= tlb_req_data;
  end

  // Response pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlb_rsp_valid <= 1'b0;
    end else begin
      tlb_rsp_valid <= mmu_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    tlb_rsp_data <= mmu_rsp_data;
  end

endmodule
