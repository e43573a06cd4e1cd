// MMU pin registers. The request side is a two-entry buffer whose head is the output register
// at the pins. mmu_req_ready goes straight into that buffer's hold logic, because a ready
// seen only a cycle later would send the head twice. The TLB sees a ready flop.
module ccc_mmu_port (
  input  logic        clk,
  input  logic        rst_n,

  // TLB side
  input  logic        tlb_req_valid,
  output logic        tlb_req_ready,
  input  logic [39:0] tlb_req_data,
  output logic        tlb_rsp_valid,
  output logic [63:0] tlb_rsp_data,

  // MMU pins
  output logic        mmu_req_valid,
  input  logic        mmu_req_ready,
  output logic [39:0] mmu_req_data,
  input  logic        mmu_rsp_valid,
  input  logic [63:0] mmu_rsp_data
);

  // Request buffer
  logic        spare_valid;
  logic [39:0] spare_data;
  logic        push;
  logic        sent;
  logic        head_free;
  logic [1:0]  count_next;

  assign push      = tlb_req_valid & tlb_req_ready;
  assign sent      = mmu_req_valid & mmu_req_ready;
  assign head_free = !mmu_req_valid | sent;

  assign count_next = {1'b0, mmu_req_valid} + {1'b0, spare_valid} + {1'b0, push} - {1'b0, sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mmu_req_valid <= 1'b0;
      spare_valid   <= 1'b0;
      tlb_req_ready <= 1'b0;
    end else begin
      mmu_req_valid <= !head_free | spare_valid | push;
      spare_valid   <= head_free ? (spare_valid & push) : (spare_valid | push);
      tlb_req_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      mmu_req_data <= spare_data;
    end else if (head_free && push) begin
      mmu_req_data <= tlb_req_data;
    end
    if (push && !(head_free && !spare_valid)) begin
      spare_data <= tlb_req_data;
    end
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
