// Miss-address unit of one bank: registers the bank's translation request, adds the
// surface's control base to the line ({line_upper, bank}) in the va[47:5] space, and sends
// the page to the TLB with the slot and line offset as its tag. The TLB's answer becomes
// the bank's translation response.
module ccc_miss_address
  import ccc_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [SURFACES-1:0][42:0] control_base,

  // From the bank
  input  logic                      xlate_req_valid,
  output logic                      xlate_req_ready,
  input  xlate_req_t                xlate_req_data,

  // TLB lookup port
  output logic                      lookup_valid,
  input  logic                      lookup_ready,
  output logic [35:0]               lookup_vpn,
  output tlb_tag_t                  lookup_tag,

  // TLB result
  input  logic                      result_valid,
  input  logic [27:0]               result_ppn,
  input  logic                      result_fault,
  input  tlb_tag_t                  result_tag,

  // To the bank
  output logic                      xlate_rsp_valid,
  output xlate_rsp_t                xlate_rsp_data,

  output logic                      idle
);

  // Request register
  logic       request_valid;
  xlate_req_t request;
  logic       request_advance;
  logic       request_valid_next;

  assign request_advance    = request_valid & (!lookup_valid | lookup_ready);
  assign request_valid_next = (xlate_req_valid & xlate_req_ready) | (request_valid & !request_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid   <= 1'b0;
      xlate_req_ready <= 1'b0;
    end else begin
      request_valid   <= request_valid_next;
      xlate_req_ready <= !request_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (xlate_req_valid && xlate_req_ready) begin
      request <= xlate_req_data;
    end
  end

  // Control line address
  logic [42:0] control_address;

  assign control_address = control_base[request.sid] + {17'd0, request.line_upper, BANK};

  // Lookup register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (request_advance) begin
      lookup_valid <= 1'b1;
    end else if (lookup_ready) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_advance) begin
      lookup_vpn        <= control_address[42:7];
      lookup_tag.slot   <= request.slot;
      lookup_tag.offset <= control_address[6:0];
    end
  end

  // The TLB's result comes from its flops, so it goes to the bank without another register
  assign xlate_rsp_valid      = result_valid;
  assign xlate_rsp_data.slot  = result_tag.slot;
  assign xlate_rsp_data.fault = result_fault;
  assign xlate_rsp_data.pa    = {result_ppn, result_tag.offset};

  assign idle = !request_valid & !lookup_valid;

endmodule
