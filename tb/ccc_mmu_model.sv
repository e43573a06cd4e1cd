// MMU model: PTEs in request order, pages mapped by a fixed function
module ccc_mmu_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        judge,
  input  longint      cycle,
  input  logic        mmu_req_valid,
  output logic        mmu_req_ready,
  input  logic [39:0] mmu_req_data,
  output logic        mmu_rsp_valid,
  output logic [63:0] mmu_rsp_data
);

  import ccc_ref_model::*;

  localparam int MAX_WALKS = 4;

  typedef struct {
    bit [3:0]  slot;
    bit [35:0] vpn;
    longint    due;
  } walk_t;

  // Test settings
  int latency_min;
  int latency_max;
  int ready_percent;
  int slow_latency;
  bit slow_page [bit [35:0]];
  int gap_page [bit [35:0]];

  walk_t  walks [$];
  longint last_due;
  int     reset_cycles;
  rng     random;

  // Statistics
  int     walk_count;
  int     fault_count;
  int     most_outstanding;
  int     page_walks [bit [35:0]];
  longint page_answered [bit [35:0]];

  initial begin
    longint seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed * 13 + 5);
    latency_min = 4;
    latency_max = 30;
    ready_percent = 85;
    slow_latency = 300;
    last_due = 0;
    reset_cycles = 0;
    walk_count = 0;
    fault_count = 0;
    most_outstanding = 0;
    mmu_req_ready = 0;
    mmu_rsp_valid = 0;
    mmu_rsp_data = 0;
  end

  function automatic int outstanding_walks();
    return walks.size();
  endfunction

  function automatic bit walk_outstanding(bit [35:0] vpn);
    foreach (walks[i])
      if (walks[i].vpn == vpn)
        return 1;
    return 0;
  endfunction

  function automatic int walks_of(bit [35:0] vpn);
    return page_walks.exists(vpn) ? page_walks[vpn] : 0;
  endfunction

  function automatic void take_walk();
    walk_t walk;
    walk.slot = mmu_req_data[39:36];
    walk.vpn = mmu_req_data[35:0];
    if (walks.size() >= MAX_WALKS)
      model.fail($sformatf("MMU: walk of vpn %h with %0d already outstanding", walk.vpn, walks.size()));
    if (int'(walk.slot) >= MAX_WALKS)
      model.fail($sformatf("MMU: walk of vpn %h from slot %0d", walk.vpn, walk.slot));
    foreach (walks[i]) begin
      if (walks[i].vpn == walk.vpn)
        model.fail($sformatf("MMU: second walk of vpn %h while one is outstanding", walk.vpn));
    end
    if (model.trace)
      $display("%0d MMU walk slot %0d vpn %h", cycle, walk.slot, walk.vpn);
    walk.due = cycle + longint'(random.range(latency_min, latency_max));
    if (slow_page.exists(walk.vpn))
      walk.due = cycle + longint'(slow_latency);

    // Due a set number of cycles after the outstanding walk before it, however long that one takes
    if (gap_page.exists(walk.vpn) && walks.size() != 0)
      walk.due = last_due + longint'(gap_page[walk.vpn]);
    if (walk.due <= last_due)
      walk.due = last_due + 1;
    last_due = walk.due;
    walks.push_back(walk);
    walk_count++;
    page_walks[walk.vpn] = walks_of(walk.vpn) + 1;
    if (walks.size() > most_outstanding)
      most_outstanding = walks.size();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // A core reset drops every walk of the block
      walks.delete();
      last_due = 0;
      reset_cycles++;
      mmu_req_ready <= 0;
      mmu_rsp_valid <= 0;
      if (judge && reset_cycles > 6 && mmu_req_valid)
        model.fail("MMU: walk request while the block is in reset");
    end else begin
      reset_cycles = 0;
      if (judge && mmu_req_valid && mmu_req_ready)
        take_walk();

      // Noise outside valid and ppn
      if (walks.size() != 0 && walks[0].due <= cycle) begin
        bit [63:0] pte;
        bit fault;
        fault = model.page_faults(walks[0].vpn);
        pte = random.next();
        pte[39:12] = model.frame(walks[0].vpn);
        pte[0] = !fault;
        if (fault)
          fault_count++;
        if (model.trace)
          $display("%0d MMU pte vpn %h ppn %h valid %0d", cycle, walks[0].vpn, pte[39:12], pte[0]);
        mmu_rsp_valid <= 1;
        mmu_rsp_data <= pte;
        page_answered[walks[0].vpn] = cycle;
        void'(walks.pop_front());
      end else begin
        mmu_rsp_valid <= 0;
        mmu_rsp_data <= random.next();
      end
      mmu_req_ready <= random.chance(ready_percent);
    end
  end

endmodule
