// Second-level TLB (128 sets of 4 ways, one 128x64 SRAM per way), the MMU walk slots and the invalidation sweep.
// One operation runs at a time: a search reads the set of a waiting miss and either answers it, attaches it to the
// walk of its page or starts a walk, and a fill takes the oldest returned PTE, reads its set in the same way,
// installs a valid PTE in both levels in a way chosen from that read and answers its page. Every operation ends in
// a one-cycle commit that the miss table and the first level see. After reset and on an invalidation request the
// sweep writes zeros to all 128 sets before lookups resume.
module ccc_tlb_second_level (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic [35:0] request_vpn,
  output logic        request_taken,

  output logic        commit_valid,
  output logic [35:0] commit_vpn,
  output logic [27:0] commit_ppn,
  output logic        commit_fault,
  output logic        commit_answer,
  output logic        commit_walk,
  output logic        install_valid,
  output logic        clear,

  input  logic        upstream_idle,
  output logic        lookup_enable,
  input  logic        inval_req,
  output logic        inval_done,

  output logic        mmu_req_valid,
  input  logic        mmu_req_ready,
  output logic [39:0] mmu_req_data,
  input  logic        mmu_rsp_valid,
  input  logic        pte_valid,
  input  logic [27:0] pte_ppn
);

  localparam int WAYS  = 4;
  localparam int WALKS = 4;

  // SRAM word
  localparam int WORD_VALID   = 57;
  localparam int WORD_TAG_LOW = 28;

  // Walk slot states
  localparam logic [1:0] WALK_FREE     = 2'd0;
  localparam logic [1:0] WALK_QUEUED   = 2'd1;
  localparam logic [1:0] WALK_SENT     = 2'd2;
  localparam logic [1:0] WALK_RETURNED = 2'd3;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_ADDRESS,
    STEP_READ,
    STEP_COMPARE,
    STEP_DECIDE,
    STEP_COMMIT,
    STEP_SWEEP
  } step_t;

  step_t step;

  // Walk slots
  logic [1:0]  walk_state     [WALKS];
  logic [35:0] walk_vpn       [WALKS];
  logic [27:0] walk_ppn       [WALKS];
  logic        walk_pte_valid [WALKS];
  logic [1:0]  allocate_pointer;
  logic [1:0]  send_pointer;
  logic [1:0]  return_pointer;
  logic [1:0]  retire_pointer;
  logic        walks_idle;

  always_comb begin
    walks_idle = 1'b1;
    for (int i = 0; i < WALKS; i++) begin
      if (walk_state[i] != WALK_FREE) begin
        walks_idle = 1'b0;
      end
    end
  end

  // Operation start
  logic       inval_pending;
  logic       swept;
  logic [7:0] sweep_set;
  logic       sweep_start;
  logic       sweep_write;
  logic       sweep_end;
  logic       fill_start;
  logic       search_start;

  assign sweep_start   = (step == STEP_IDLE) && upstream_idle && walks_idle
                      && (!swept || (inval_pending && !inval_done));
  assign fill_start    = (step == STEP_IDLE) && !sweep_start && (walk_state[retire_pointer] == WALK_RETURNED);
  assign search_start  = (step == STEP_IDLE) && !sweep_start && !fill_start && request_valid;
  assign request_taken = search_start;
  assign sweep_write   = (step == STEP_SWEEP) && !sweep_set[7];
  assign sweep_end     = (step == STEP_SWEEP) && sweep_set[7];
  assign clear         = sweep_start;
  assign commit_valid  = (step == STEP_COMMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (sweep_start) begin
            step <= STEP_SWEEP;
          end else if (fill_start || search_start) begin
            step <= STEP_ADDRESS;
          end
        end
        STEP_ADDRESS: step <= STEP_READ;
        STEP_READ:    step <= STEP_COMPARE;
        STEP_COMPARE: step <= STEP_DECIDE;
        STEP_DECIDE:  step <= STEP_COMMIT;
        STEP_COMMIT:  step <= STEP_IDLE;
        STEP_SWEEP: begin
          if (sweep_end) begin
            step <= STEP_IDLE;
          end
        end
        default:      step <= STEP_IDLE;
      endcase
    end
  end

  // Sweep counter, done flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_pending <= 1'b0;
      sweep_set     <= '0;
      swept         <= 1'b0;
      inval_done    <= 1'b0;
    end else begin
      inval_pending <= inval_req;
      if (step == STEP_SWEEP) begin
        sweep_set <= sweep_set + 1'b1;
      end else begin
        sweep_set <= '0;
      end
      swept      <= swept || sweep_end;
      inval_done <= inval_req && inval_pending && (inval_done || sweep_end);
    end
  end

  assign lookup_enable = swept;

  // Search key
  logic        search_clk;
  logic [35:0] search_vpn;
  logic        filling;

  ccc_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (fill_start || search_start),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_vpn <= fill_start ? walk_vpn[retire_pointer] : request_vpn;
    filling    <= fill_start;
  end

  // SRAM pin registers, one set beside each macro and clocked only when that macro is accessed. The read
  // address is taken from the search key a cycle after the pick, to keep the pick off the wire to the macros.
  logic [63:0] read_data [WAYS];
  logic        commit_write;
  logic [1:0]  commit_way;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic        way_write;
    logic        pin_clk;
    logic        read_enable;
    logic        write_enable;
    logic [6:0]  address;
    logic [57:0] write_word;

    assign way_write = sweep_write || (commit_valid && commit_write && commit_way == 2'(w));

    ccc_clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (way_write || step == STEP_ADDRESS),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable  <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        read_enable  <= (step == STEP_ADDRESS);
        write_enable <= way_write;
      end
    end

    always_ff @(posedge pin_clk) begin
      if (sweep_write) begin
        address    <= sweep_set[6:0];
        write_word <= '0;
      end else begin
        address    <= (step == STEP_ADDRESS) ? search_vpn[6:0] : commit_vpn[6:0];
        write_word <= {1'b1, commit_vpn[35:7], commit_ppn};
      end
    end

    ccc_sram_tlb u_sram (
      .clk          (clk),
      .read_enable  (read_enable),
      .write_enable (write_enable),
      .addr         (address),
      .write_data   ({6'b0, write_word}),
      .read_data    (read_data[w])
    );
  end

  // Tag compare at the SRAM outputs
  logic             way_clk;
  logic [WAYS-1:0]  way_hit;
  logic [WAYS-1:0]  way_valid;
  logic [27:0]      way_ppn [WAYS];

  ccc_clock_gate u_way_gate (
    .clk         (clk),
    .enable      (step == STEP_COMPARE),
    .test_enable (scan_en),
    .gated_clk   (way_clk)
  );

  always_ff @(posedge way_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w]   <= read_data[w][WORD_VALID] && (read_data[w][WORD_VALID-1:WORD_TAG_LOW] == search_vpn[35:7]);
      way_valid[w] <= read_data[w][WORD_VALID];
      way_ppn[w]   <= read_data[w][27:0];
    end
  end

  // Decide. A fill takes its way from the set as read in this operation. Operations run one at a time and a
  // fill's write reaches the SRAM before the next read, so the set cannot change in between.
  logic        search_hit;
  logic [27:0] search_ppn;
  logic        walk_match;
  logic        walk_free;
  logic [1:0]  victim_counter;
  logic [1:0]  victim;

  always_comb begin
    search_hit = |way_hit;
    search_ppn = '0;
    for (int w = 0; w < WAYS; w++) begin
      search_ppn = search_ppn | ({28{way_hit[w]}} & way_ppn[w]);
    end
    walk_match = 1'b0;
    for (int i = 0; i < WALKS; i++) begin
      if (walk_state[i] != WALK_FREE && walk_vpn[i] == search_vpn) begin
        walk_match = 1'b1;
      end
    end
    walk_free = (walk_state[allocate_pointer] == WALK_FREE);
    if (!way_valid[0]) begin
      victim = 2'd0;
    end else if (!way_valid[1]) begin
      victim = 2'd1;
    end else if (!way_valid[2]) begin
      victim = 2'd2;
    end else if (!way_valid[3]) begin
      victim = 2'd3;
    end else begin
      victim = victim_counter;
    end
  end

  // Commit registers
  logic commit_clk;
  logic commit_install;
  logic commit_allocate;
  logic commit_retire;

  ccc_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (step == STEP_DECIDE),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_vpn <= search_vpn;
    commit_way <= victim;
    if (filling) begin
      commit_ppn      <= walk_ppn[retire_pointer];
      commit_fault    <= !walk_pte_valid[retire_pointer];
      commit_answer   <= 1'b1;
      commit_walk     <= 1'b0;
      commit_install  <= walk_pte_valid[retire_pointer];
      commit_write    <= walk_pte_valid[retire_pointer];
      commit_allocate <= 1'b0;
      commit_retire   <= 1'b1;
    end else begin
      commit_ppn      <= search_ppn;
      commit_fault    <= 1'b0;
      commit_answer   <= search_hit;
      commit_walk     <= !search_hit && (walk_match || walk_free);
      commit_install  <= search_hit;
      commit_write    <= 1'b0;
      commit_allocate <= !search_hit && !walk_match && walk_free;
      commit_retire   <= 1'b0;
    end
  end

  assign install_valid = commit_valid && commit_install;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_counter <= '0;
    end else if (commit_valid && commit_write) begin
      victim_counter <= victim_counter + 1'b1;
    end
  end

  // MMU request register
  logic send_open;
  logic send;
  logic request_clk;

  assign send_open = !mmu_req_valid || mmu_req_ready;
  assign send      = send_open && (walk_state[send_pointer] == WALK_QUEUED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mmu_req_valid <= 1'b0;
    end else if (send_open) begin
      mmu_req_valid <= send;
    end
  end

  ccc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    mmu_req_data <= {2'b00, send_pointer, walk_vpn[send_pointer]};
  end

  // Walk slot state, in request order throughout
  logic [WALKS-1:0] allocate_here;
  logic [WALKS-1:0] send_here;
  logic [WALKS-1:0] return_here;
  logic [WALKS-1:0] retire_here;

  always_comb begin
    for (int i = 0; i < WALKS; i++) begin
      allocate_here[i] = commit_valid && commit_allocate && (allocate_pointer == 2'(i));
      send_here[i]     = send && (send_pointer == 2'(i));
      return_here[i]   = mmu_rsp_valid && (return_pointer == 2'(i));
      retire_here[i]   = commit_valid && commit_retire && (retire_pointer == 2'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      send_pointer     <= '0;
      return_pointer   <= '0;
      retire_pointer   <= '0;
      for (int i = 0; i < WALKS; i++) begin
        walk_state[i] <= WALK_FREE;
      end
    end else begin
      for (int i = 0; i < WALKS; i++) begin
        if (allocate_here[i]) begin
          walk_state[i] <= WALK_QUEUED;
        end else if (send_here[i]) begin
          walk_state[i] <= WALK_SENT;
        end else if (return_here[i]) begin
          walk_state[i] <= WALK_RETURNED;
        end else if (retire_here[i]) begin
          walk_state[i] <= WALK_FREE;
        end
      end
      if (commit_valid && commit_allocate) begin
        allocate_pointer <= allocate_pointer + 1'b1;
      end
      if (send) begin
        send_pointer <= send_pointer + 1'b1;
      end
      if (mmu_rsp_valid) begin
        return_pointer <= return_pointer + 1'b1;
      end
      if (commit_valid && commit_retire) begin
        retire_pointer <= retire_pointer + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < WALKS; i++) begin : g_walk
    logic        key_clk;
    logic        pte_clk;
    logic [35:0] vpn;
    logic [27:0] ppn;
    logic        valid;

    ccc_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (allocate_here[i]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    ccc_clock_gate u_pte_gate (
      .clk         (clk),
      .enable      (return_here[i]),
      .test_enable (scan_en),
      .gated_clk   (pte_clk)
    );

    always_ff @(posedge key_clk) begin
      vpn <= commit_vpn;
    end

    always_ff @(posedge pte_clk) begin
      ppn   <= pte_ppn;
      valid <= pte_valid;
    end

    assign walk_vpn[i]       = vpn;
    assign walk_ppn[i]       = ppn;
    assign walk_pte_valid[i] = valid;
  end

  // The MMU answers in request order and drops its walks during reset, so a PTE always finds its slot waiting.
  // A page is walked only after a search misses it and every later miss joins that walk, so a fill never finds
  // its page in the set. Scan shift opens every clock gate, and it leaves the registers around the block as shifted
  // until the reset reaches it (the top's reset synchroniser and MMU response register among them), so the checks
  // are off from the shift until the next reset. The flag is read by the checks alone, and synthesis removes it
  // with them.
  logic checks_on;
  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && !scan_en && checks_on && mmu_rsp_valid) begin
      assert (walk_state[return_pointer] == WALK_SENT)
        else $error("ccc_tlb_second_level: PTE with no walk outstanding");
    end
    if (rst_n && !scan_en && checks_on && step == STEP_DECIDE && filling) begin
      assert (!search_hit)
        else $error("ccc_tlb_second_level: fill of a page already in the set");
    end
  end

endmodule
