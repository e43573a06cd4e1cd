// Regulus-CCC top level, with the ROP front ends, crossbars, register block, flush control,
// miss-address units and memory engine around four banks and the TLB.
module ccc_top
  import ccc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // ROP port 0
  input  logic         rop0_req_valid,
  output logic         rop0_req_ready,
  input  logic [63:0]  rop0_req_data,
  output logic         rop0_rsp_valid,
  output logic [15:0]  rop0_rsp_data,

  // ROP port 1
  input  logic         rop1_req_valid,
  output logic         rop1_req_ready,
  input  logic [63:0]  rop1_req_data,
  output logic         rop1_rsp_valid,
  output logic [15:0]  rop1_rsp_data,

  // ROP port 2
  input  logic         rop2_req_valid,
  output logic         rop2_req_ready,
  input  logic [63:0]  rop2_req_data,
  output logic         rop2_rsp_valid,
  output logic [15:0]  rop2_rsp_data,

  // ROP port 3
  input  logic         rop3_req_valid,
  output logic         rop3_req_ready,
  input  logic [63:0]  rop3_req_data,
  output logic         rop3_rsp_valid,
  output logic [15:0]  rop3_rsp_data,

  // MMU
  output logic         mmu_req_valid,
  input  logic         mmu_req_ready,
  output logic [39:0]  mmu_req_data,
  input  logic         mmu_rsp_valid,
  input  logic [63:0]  mmu_rsp_data,

  // Memory
  output logic         mem_req_valid,
  output logic         mem_req_write,
  output logic [34:0]  mem_req_addr,
  output logic [5:0]   mem_req_id,
  output logic [255:0] mem_req_data,
  input  logic         mem_credit,
  input  logic         mem_rsp_valid,
  input  logic [5:0]   mem_rsp_id,
  input  logic [255:0] mem_rsp_data,

  // Register port
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Reset synchronisers
  logic core_rst_n;
  logic reg_side_rst_n;

  ccc_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  ccc_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .async_in (reg_rst_n),
    .sync_out (reg_side_rst_n)
  );

  // ROP pins as arrays
  logic      [PORTS-1:0] rop_req_valid;
  logic      [PORTS-1:0] rop_req_ready;
  rop_req_t  [PORTS-1:0] rop_req_data;
  logic      [PORTS-1:0] rop_rsp_valid;
  rop_rsp_t  [PORTS-1:0] rop_rsp_data;

  assign rop_req_valid = {rop3_req_valid, rop2_req_valid, rop1_req_valid, rop0_req_valid};
  assign rop_req_data  = {rop3_req_data, rop2_req_data, rop1_req_data, rop0_req_data};

  assign rop0_req_ready = rop_req_ready[0];
  assign rop1_req_ready = rop_req_ready[1];
  assign rop2_req_ready = rop_req_ready[2];
  assign rop3_req_ready = rop_req_ready[3];

  assign rop0_rsp_valid = rop_rsp_valid[0];
  assign rop1_rsp_valid = rop_rsp_valid[1];
  assign rop2_rsp_valid = rop_rsp_valid[2];
  assign rop3_rsp_valid = rop_rsp_valid[3];

  assign rop0_rsp_data = rop_rsp_data[0];
  assign rop1_rsp_data = rop_rsp_data[1];
  assign rop2_rsp_data = rop_rsp_data[2];
  assign rop3_rsp_data = rop_rsp_data[3];

  // Register port and block
  logic        request_level;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic        ready_level;
  logic        restart_level;
  logic        restart_ack_level;
  logic [31:0] ack_rdata;

  logic                      table_write;
  logic [2:0]                table_entry;
  logic [2:0]                table_field;
  logic [31:0]               table_data;
  logic [31:0]               match_read_data;
  logic [31:0]               control_read_data;
  logic [SURFACES-1:0]       surface_enable;
  logic [SURFACES-1:0][33:0] surface_base;
  logic [SURFACES-1:0][34:0] surface_limit;
  logic [SURFACES-1:0][42:0] control_base;

  logic             flush_start;
  logic             flush_busy;
  logic [BANKS-1:0] wb_fault;

  ccc_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_side_rst_n),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .ack_level         (ack_level),
    .ack_rdata         (ack_rdata),
    .ready_level       (ready_level),
    .restart_level     (restart_level),
    .restart_ack_level (restart_ack_level)
  );

  ccc_reg_block u_reg_block (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .ack_level         (ack_level),
    .ack_rdata         (ack_rdata),
    .ready_level       (ready_level),
    .restart_level     (restart_level),
    .restart_ack_level (restart_ack_level),
    .table_write       (table_write),
    .table_entry       (table_entry),
    .table_field       (table_field),
    .table_data        (table_data),
    .match_read_data   (match_read_data),
    .control_read_data (control_read_data),
    .surface_enable    (surface_enable),
    .flush_start       (flush_start),
    .flush_busy        (flush_busy),
    .wb_fault          (wb_fault)
  );

  ccc_surface_match_table u_match_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .table_write   (table_write),
    .table_entry   (table_entry),
    .table_field   (table_field),
    .table_data    (table_data),
    .read_data     (match_read_data),
    .surface_base  (surface_base),
    .surface_limit (surface_limit)
  );

  ccc_surface_control_table u_control_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .table_write  (table_write),
    .table_entry  (table_entry),
    .table_field  (table_field),
    .table_data   (table_data),
    .read_data    (control_read_data),
    .control_base (control_base)
  );

  // Front ends
  logic                  ports_closed;
  logic      [PORTS-1:0] front_end_idle;
  logic      [PORTS-1:0] head_valid;
  logic      [PORTS-1:0][1:0] head_bank;
  bank_req_t [PORTS-1:0] head_request;
  logic      [PORTS-1:0] bank_go;
  logic      [PORTS-1:0] error_valid;
  logic      [PORTS-1:0][7:0] error_tag;
  logic      [PORTS-1:0] error_go;

  for (genvar p = 0; p < PORTS; p++) begin : g_front_end
    ccc_front_end #(
      .PORT (2'(p))
    ) u_front_end (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .req_valid      (rop_req_valid[p]),
      .req_ready      (rop_req_ready[p]),
      .req_data       (rop_req_data[p]),
      .surface_enable (surface_enable),
      .surface_base   (surface_base),
      .surface_limit  (surface_limit),
      .ports_closed   (ports_closed),
      .idle           (front_end_idle[p]),
      .head_valid     (head_valid[p]),
      .head_bank      (head_bank[p]),
      .head_request   (head_request[p]),
      .bank_go        (bank_go[p]),
      .error_valid    (error_valid[p]),
      .error_tag      (error_tag[p]),
      .error_go       (error_go[p])
    );
  end

  // Crossbars
  logic      [BANKS-1:0] bank_req_valid;
  logic      [BANKS-1:0] bank_req_ready;
  bank_req_t [BANKS-1:0] bank_req_data;
  logic      [BANKS-1:0] bank_rsp_valid;
  logic      [BANKS-1:0] bank_rsp_ready;
  bank_rsp_t [BANKS-1:0] bank_rsp_data;
  logic                  crossbar_idle;
  logic                  return_idle;

  ccc_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_valid   (head_valid),
    .port_bank    (head_bank),
    .port_request (head_request),
    .port_go      (bank_go),
    .bank_valid   (bank_req_valid),
    .bank_ready   (bank_req_ready),
    .bank_request (bank_req_data),
    .idle         (crossbar_idle)
  );

  ccc_return_crossbar u_return_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bank_valid    (bank_rsp_valid),
    .bank_ready    (bank_rsp_ready),
    .bank_response (bank_rsp_data),
    .error_valid   (error_valid),
    .error_tag     (error_tag),
    .error_go      (error_go),
    .port_valid    (rop_rsp_valid),
    .port_response (rop_rsp_data),
    .idle          (return_idle)
  );

  // Miss-address units and TLB
  logic       [BANKS-1:0] xlate_req_valid;
  logic       [BANKS-1:0] xlate_req_ready;
  xlate_req_t [BANKS-1:0] xlate_req_data;
  logic       [BANKS-1:0] xlate_rsp_valid;
  xlate_rsp_t [BANKS-1:0] xlate_rsp_data;
  logic       [BANKS-1:0] miss_idle;

  logic [3:0]   lookup_valid;
  logic [3:0]   lookup_ready;
  logic [143:0] lookup_vpn;
  logic [39:0]  lookup_tag;
  logic [3:0]   result_valid;
  logic [111:0] result_ppn;
  logic [3:0]   result_fault;
  logic [39:0]  result_tag;

  for (genvar b = 0; b < BANKS; b++) begin : g_miss
    ccc_miss_address #(
      .BANK (2'(b))
    ) u_miss_address (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .control_base    (control_base),
      .xlate_req_valid (xlate_req_valid[b]),
      .xlate_req_ready (xlate_req_ready[b]),
      .xlate_req_data  (xlate_req_data[b]),
      .lookup_valid    (lookup_valid[b]),
      .lookup_ready    (lookup_ready[b]),
      .lookup_vpn      (lookup_vpn[36*b+35:36*b]),
      .lookup_tag      (lookup_tag[10*b+9:10*b]),
      .result_valid    (result_valid[b]),
      .result_ppn      (result_ppn[28*b+27:28*b]),
      .result_fault    (result_fault[b]),
      .result_tag      (result_tag[10*b+9:10*b]),
      .xlate_rsp_valid (xlate_rsp_valid[b]),
      .xlate_rsp_data  (xlate_rsp_data[b]),
      .idle            (miss_idle[b])
    );
  end

  logic        tlb_mmu_req_valid;
  logic        tlb_mmu_req_ready;
  logic [39:0] tlb_mmu_req_data;
  logic        tlb_mmu_rsp_valid;
  logic [63:0] tlb_mmu_rsp_data;
  logic        inval_req;
  logic        inval_done;

  ccc_mmu_port u_mmu_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tlb_req_valid (tlb_mmu_req_valid),
    .tlb_req_ready (tlb_mmu_req_ready),
    .tlb_req_data  (tlb_mmu_req_data[37:0]),
    .tlb_rsp_valid (tlb_mmu_rsp_valid),
    .tlb_rsp_data  (tlb_mmu_rsp_data),
    .mmu_req_valid (mmu_req_valid),
    .mmu_req_ready (mmu_req_ready),
    .mmu_req_data  (mmu_req_data),
    .mmu_rsp_valid (mmu_rsp_valid),
    .mmu_rsp_data  (mmu_rsp_data)
  );

  ccc_tlb u_tlb (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_vpn    (lookup_vpn),
    .lookup_tag    (lookup_tag),
    .result_valid  (result_valid),
    .result_ppn    (result_ppn),
    .result_fault  (result_fault),
    .result_tag    (result_tag),
    .mmu_req_valid (tlb_mmu_req_valid),
    .mmu_req_ready (tlb_mmu_req_ready),
    .mmu_req_data  (tlb_mmu_req_data),
    .mmu_rsp_valid (tlb_mmu_rsp_valid),
    .mmu_rsp_data  (tlb_mmu_rsp_data),
    .inval_req     (inval_req),
    .inval_done    (inval_done)
  );

  // Memory engine
  logic      [BANKS-1:0]        fill_req_valid;
  logic      [BANKS-1:0]        fill_req_ready;
  fill_req_t [BANKS-1:0]        fill_req_data;
  logic      [BANKS-1:0]        wb_valid;
  logic      [BANKS-1:0]        wb_ready;
  logic      [BANKS-1:0]        wb_last;
  logic      [BANKS-1:0][34:0]  wb_addr;
  logic      [BANKS-1:0][127:0] wb_data;
  logic      [BANKS-1:0]        fill_data_valid;
  logic      [BANKS-1:0]        fill_data_ready;
  logic      [BANKS-1:0]        fill_data_last;
  logic      [BANKS-1:0][1:0]   fill_data_mshr;
  logic      [BANKS-1:0][127:0] fill_data;
  logic                         engine_idle;

  ccc_mem_engine u_mem_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_data   (fill_req_data),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_last         (wb_last),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .fill_data_valid (fill_data_valid),
    .fill_data_ready (fill_data_ready),
    .fill_data_last  (fill_data_last),
    .fill_data_mshr  (fill_data_mshr),
    .fill_data       (fill_data),
    .mem_req_valid   (mem_req_valid),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_id      (mem_req_id),
    .mem_req_data    (mem_req_data),
    .mem_credit      (mem_credit),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_id      (mem_rsp_id),
    .mem_rsp_data    (mem_rsp_data),
    .idle            (engine_idle)
  );

  // Flush
  logic             flush_req;
  logic [BANKS-1:0] flush_done;

  ccc_flush_control u_flush_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (flush_start),
    .busy           (flush_busy),
    .ports_closed   (ports_closed),
    .front_end_idle (front_end_idle),
    .crossbar_idle  (crossbar_idle),
    .flush_req      (flush_req),
    .flush_done     (flush_done),
    .drain_idle     (engine_idle && return_idle && (&miss_idle)),
    .inval_req      (inval_req),
    .inval_done     (inval_done)
  );

  // Banks
  ccc_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .req_valid       (bank_req_valid[0]),
    .req_ready       (bank_req_ready[0]),
    .req_data        (bank_req_data[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_ready       (bank_rsp_ready[0]),
    .rsp_data        (bank_rsp_data[0]),
    .xlate_req_valid (xlate_req_valid[0]),
    .xlate_req_ready (xlate_req_ready[0]),
    .xlate_req_data  (xlate_req_data[0]),
    .xlate_rsp_valid (xlate_rsp_valid[0]),
    .xlate_rsp_data  (xlate_rsp_data[0]),
    .fill_req_valid  (fill_req_valid[0]),
    .fill_req_ready  (fill_req_ready[0]),
    .fill_req_data   (fill_req_data[0]),
    .wb_valid        (wb_valid[0]),
    .wb_ready        (wb_ready[0]),
    .wb_last         (wb_last[0]),
    .wb_addr         (wb_addr[0]),
    .wb_data         (wb_data[0]),
    .fill_data_valid (fill_data_valid[0]),
    .fill_data_ready (fill_data_ready[0]),
    .fill_data_last  (fill_data_last[0]),
    .fill_data_mshr  (fill_data_mshr[0]),
    .fill_data       (fill_data[0]),
    .flush_req       (flush_req),
    .flush_done      (flush_done[0]),
    .wb_fault        (wb_fault[0])
  );

  ccc_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .req_valid       (bank_req_valid[1]),
    .req_ready       (bank_req_ready[1]),
    .req_data        (bank_req_data[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_ready       (bank_rsp_ready[1]),
    .rsp_data        (bank_rsp_data[1]),
    .xlate_req_valid (xlate_req_valid[1]),
    .xlate_req_ready (xlate_req_ready[1]),
    .xlate_req_data  (xlate_req_data[1]),
    .xlate_rsp_valid (xlate_rsp_valid[1]),
    .xlate_rsp_data  (xlate_rsp_data[1]),
    .fill_req_valid  (fill_req_valid[1]),
    .fill_req_ready  (fill_req_ready[1]),
    .fill_req_data   (fill_req_data[1]),
    .wb_valid        (wb_valid[1]),
    .wb_ready        (wb_ready[1]),
    .wb_last         (wb_last[1]),
    .wb_addr         (wb_addr[1]),
    .wb_data         (wb_data[1]),
    .fill_data_valid (fill_data_valid[1]),
    .fill_data_ready (fill_data_ready[1]),
    .fill_data_last  (fill_data_last[1]),
    .fill_data_mshr  (fill_data_mshr[1]),
    .fill_data       (fill_data[1]),
    .flush_req       (flush_req),
    .flush_done      (flush_done[1]),
    .wb_fault        (wb_fault[1])
  );

  ccc_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .req_valid       (bank_req_valid[2]),
    .req_ready       (bank_req_ready[2]),
    .req_data        (bank_req_data[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_ready       (bank_rsp_ready[2]),
    .rsp_data        (bank_rsp_data[2]),
    .xlate_req_valid (xlate_req_valid[2]),
    .xlate_req_ready (xlate_req_ready[2]),
    .xlate_req_data  (xlate_req_data[2]),
    .xlate_rsp_valid (xlate_rsp_valid[2]),
    .xlate_rsp_data  (xlate_rsp_data[2]),
    .fill_req_valid  (fill_req_valid[2]),
    .fill_req_ready  (fill_req_ready[2]),
    .fill_req_data   (fill_req_data[2]),
    .wb_valid        (wb_valid[2]),
    .wb_ready        (wb_ready[2]),
    .wb_last         (wb_last[2]),
    .wb_addr         (wb_addr[2]),
    .wb_data         (wb_data[2]),
    .fill_data_valid (fill_data_valid[2]),
    .fill_data_ready (fill_data_ready[2]),
    .fill_data_last  (fill_data_last[2]),
    .fill_data_mshr  (fill_data_mshr[2]),
    .fill_data       (fill_data[2]),
    .flush_req       (flush_req),
    .flush_done      (flush_done[2]),
    .wb_fault        (wb_fault[2])
  );

  ccc_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .req_valid       (bank_req_valid[3]),
    .req_ready       (bank_req_ready[3]),
    .req_data        (bank_req_data[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_ready       (bank_rsp_ready[3]),
    .rsp_data        (bank_rsp_data[3]),
    .xlate_req_valid (xlate_req_valid[3]),
    .xlate_req_ready (xlate_req_ready[3]),
    .xlate_req_data  (xlate_req_data[3]),
    .xlate_rsp_valid (xlate_rsp_valid[3]),
    .xlate_rsp_data  (xlate_rsp_data[3]),
    .fill_req_valid  (fill_req_valid[3]),
    .fill_req_ready  (fill_req_ready[3]),
    .fill_req_data   (fill_req_data[3]),
    .wb_valid        (wb_valid[3]),
    .wb_ready        (wb_ready[3]),
    .wb_last         (wb_last[3]),
    .wb_addr         (wb_addr[3]),
    .wb_data         (wb_data[3]),
    .fill_data_valid (fill_data_valid[3]),
    .fill_data_ready (fill_data_ready[3]),
    .fill_data_last  (fill_data_last[3]),
    .fill_data_mshr  (fill_data_mshr[3]),
    .fill_data       (fill_data[3]),
    .flush_req       (flush_req),
    .flush_done      (flush_done[3]),
    .wb_fault        (wb_fault[3])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[23:20] = '0;

endmodule
