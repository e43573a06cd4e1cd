// TLB partition: four lookup ports into a shared first level, misses held per port and served one at a time by
// the second level and the MMU. A first-level hit is answered three cycles after its handshake.
module ccc_tlb
  import ccc_pkg::*;
#(
  parameter int L1_ENTRIES = 24
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // Chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]    scan_out,

  input  logic [3:0]    lookup_valid,
  output logic [3:0]    lookup_ready,
  input  logic [143:0]  lookup_vpn,
  input  logic [39:0]   lookup_tag,
  output logic [3:0]    result_valid,
  output logic [111:0]  result_ppn,
  output logic [3:0]    result_fault,
  output logic [39:0]   result_tag,

  output logic          mmu_req_valid,
  input  logic          mmu_req_ready,
  output logic [39:0]   mmu_req_data,
  input  logic          mmu_rsp_valid,
  // Only the valid bit and the ppn of a PTE are used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]   mmu_rsp_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic          inval_req,
  output logic          inval_done
);

  assign scan_out = '0;

  logic [BANKS-1:0]       accept;
  logic                   lookup_enable;

  logic [BANKS-1:0]       select_valid;
  logic [BANKS-1:0]       select_hit;
  logic [BANKS-1:0][35:0] select_vpn;
  tlb_tag_t [BANKS-1:0]   select_tag;
  logic [BANKS-1:0][27:0] select_ppn;
  logic [BANKS-1:0]       miss_next;
  logic                   first_level_busy;

  logic                   request_valid;
  logic [35:0]            request_vpn;
  logic                   request_taken;
  logic                   miss_table_empty;

  logic                   commit_valid;
  logic [35:0]            commit_vpn;
  logic [27:0]            commit_ppn;
  logic                   commit_fault;
  logic                   commit_answer;
  logic                   commit_walk;
  logic                   install_valid;
  logic                   clear;

  assign accept = lookup_valid & lookup_ready;

  ccc_tlb_first_level #(
    .ENTRIES (L1_ENTRIES)
  ) u_first_level (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept        (accept),
    .lookup_vpn    (lookup_vpn),
    .lookup_tag    (lookup_tag),
    .install_valid (install_valid),
    .install_vpn   (commit_vpn),
    .install_ppn   (commit_ppn),
    .clear         (clear),
    .select_valid  (select_valid),
    .select_hit    (select_hit),
    .select_vpn    (select_vpn),
    .select_tag    (select_tag),
    .select_ppn    (select_ppn),
    .miss_next     (miss_next),
    .busy          (first_level_busy)
  );

  ccc_tlb_miss_table u_miss_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lookup_enable (lookup_enable),
    .inval_req     (inval_req),
    .select_valid  (select_valid),
    .select_hit    (select_hit),
    .select_vpn    (select_vpn),
    .select_tag    (select_tag),
    .select_ppn    (select_ppn),
    .miss_next     (miss_next),
    .commit_valid  (commit_valid),
    .commit_vpn    (commit_vpn),
    .commit_ppn    (commit_ppn),
    .commit_fault  (commit_fault),
    .commit_answer (commit_answer),
    .commit_walk   (commit_walk),
    .request_valid (request_valid),
    .request_vpn   (request_vpn),
    .request_taken (request_taken),
    .lookup_ready  (lookup_ready),
    .result_valid  (result_valid),
    .result_ppn    (result_ppn),
    .result_fault  (result_fault),
    .result_tag    (result_tag),
    .empty         (miss_table_empty)
  );

  ccc_tlb_second_level u_second_level (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request_valid (request_valid),
    .request_vpn   (request_vpn),
    .request_taken (request_taken),
    .commit_valid  (commit_valid),
    .commit_vpn    (commit_vpn),
    .commit_ppn    (commit_ppn),
    .commit_fault  (commit_fault),
    .commit_answer (commit_answer),
    .commit_walk   (commit_walk),
    .install_valid (install_valid),
    .clear         (clear),
    .upstream_idle (miss_table_empty && !first_level_busy),
    .lookup_enable (lookup_enable),
    .inval_req     (inval_req),
    .inval_done    (inval_done),
    .mmu_req_valid (mmu_req_valid),
    .mmu_req_ready (mmu_req_ready),
    .mmu_req_data  (mmu_req_data),
    .mmu_rsp_valid (mmu_rsp_valid),
    .pte_valid     (mmu_rsp_data[0]),
    .pte_ppn       (mmu_rsp_data[39:12])
  );

endmodule
