// Lookups that missed the first level wait here, two entries per port, until the second level answers them.
// A port's ready drops as soon as one of its lookups misses and rises once all its entries are free again, so at
// most the missing lookup and the one behind it are held. A commit from the second level updates every waiting
// entry on its page, and a miss leaving the select stage in that cycle, so a page is never answered twice.
// Answers go out through the port's result register in cycles with no first-level hit.
module ccc_tlb_miss_table
  import ccc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     lookup_enable,
  input  logic                     inval_req,

  input  logic [BANKS-1:0]         select_valid,
  input  logic [BANKS-1:0]         select_hit,
  input  logic [BANKS-1:0][35:0]   select_vpn,
  input  tlb_tag_t [BANKS-1:0]     select_tag,
  input  logic [BANKS-1:0][27:0]   select_ppn,
  input  logic [BANKS-1:0]         miss_next,

  input  logic                     commit_valid,
  input  logic [35:0]              commit_vpn,
  input  logic [27:0]              commit_ppn,
  input  logic                     commit_fault,
  input  logic                     commit_answer,
  input  logic                     commit_walk,

  output logic                     request_valid,
  output logic [35:0]              request_vpn,
  input  logic                     request_taken,

  output logic [BANKS-1:0]         lookup_ready,
  output logic [BANKS-1:0]         result_valid,
  output logic [BANKS-1:0][27:0]   result_ppn,
  output logic [BANKS-1:0]         result_fault,
  output tlb_tag_t [BANKS-1:0]     result_tag,
  output logic                     empty
);

  localparam int ENTRIES    = 2 * BANKS;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // Entry states
  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] SEARCH   = 2'd1;
  localparam logic [1:0] WALK     = 2'd2;
  localparam logic [1:0] ANSWERED = 2'd3;

  logic [1:0]  state      [ENTRIES];
  logic [1:0]  state_next [ENTRIES];
  logic [35:0] entry_vpn  [ENTRIES];
  tlb_tag_t    entry_tag  [ENTRIES];
  logic [27:0] entry_ppn  [ENTRIES];
  logic        entry_fault [ENTRIES];

  // Push from the select stage
  logic [BANKS-1:0]   push;
  logic [BANKS-1:0]   push_match;
  logic [1:0]         push_state [BANKS];
  logic [ENTRIES-1:0] push_here;

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      push[p]       = select_valid[p] && !select_hit[p];
      push_match[p] = commit_valid && (select_vpn[p] == commit_vpn);
      if (push_match[p] && commit_answer) begin
        push_state[p] = ANSWERED;
      end else if (push_match[p] && commit_walk) begin
        push_state[p] = WALK;
      end else begin
        push_state[p] = SEARCH;
      end
      push_here[2*p]   = push[p] && (state[2*p] == FREE);
      push_here[2*p+1] = push[p] && (state[2*p] != FREE);
    end
  end

  // Commit on a page
  logic [ENTRIES-1:0] commit_here;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      commit_here[k] = commit_valid
                    && (state[k] == SEARCH || state[k] == WALK)
                    && (entry_vpn[k] == commit_vpn);
    end
  end

  // Answer select, first-level hits first
  logic [BANKS-1:0]   hit_out;
  logic [ENTRIES-1:0] send;

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      hit_out[p]  = select_valid[p] && select_hit[p];
      send[2*p]   = !hit_out[p] && (state[2*p] == ANSWERED);
      send[2*p+1] = !hit_out[p] && (state[2*p] != ANSWERED) && (state[2*p+1] == ANSWERED);
    end
  end

  // Entry state
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      state_next[k] = state[k];
      if (push_here[k]) begin
        state_next[k] = push_state[k/2];
      end else if (send[k]) begin
        state_next[k] = FREE;
      end else if (commit_here[k] && commit_answer) begin
        state_next[k] = ANSWERED;
      end else if (commit_here[k] && commit_walk) begin
        state_next[k] = WALK;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (!rst_n) begin
        state[k] <= FREE;
      end else begin
        state[k] <= state_next[k];
      end
    end
  end

  // Entry fields
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        key_clk;
    logic        answer_clk;
    logic        answer_load;
    logic [35:0] vpn;
    tlb_tag_t    tag;
    logic [27:0] ppn;
    logic        fault;

    assign answer_load = (push_here[k] && push_state[k/2] == ANSWERED) || (commit_here[k] && commit_answer);

    ccc_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (push_here[k]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    ccc_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (answer_load),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge key_clk) begin
      vpn <= select_vpn[k/2];
      tag <= select_tag[k/2];
    end

    always_ff @(posedge answer_clk) begin
      ppn   <= commit_ppn;
      fault <= commit_fault;
    end

    assign entry_vpn[k]   = vpn;
    assign entry_tag[k]   = tag;
    assign entry_ppn[k]   = ppn;
    assign entry_fault[k] = fault;
  end

  // Result register
  always_ff @(posedge clk) begin
    for (int p = 0; p < BANKS; p++) begin
      if (!rst_n) begin
        result_valid[p] <= 1'b0;
      end else begin
        result_valid[p] <= hit_out[p] || send[2*p] || send[2*p+1];
      end
      if (hit_out[p]) begin
        result_ppn[p]   <= select_ppn[p];
        result_fault[p] <= 1'b0;
        result_tag[p]   <= select_tag[p];
      end else if (send[2*p]) begin
        result_ppn[p]   <= entry_ppn[2*p];
        result_fault[p] <= entry_fault[2*p];
        result_tag[p]   <= entry_tag[2*p];
      end else begin
        result_ppn[p]   <= entry_ppn[2*p+1];
        result_fault[p] <= entry_fault[2*p+1];
        result_tag[p]   <= entry_tag[2*p+1];
      end
    end
  end

  // Lookup ready
  logic [BANKS-1:0] port_busy;

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      port_busy[p] = (state_next[2*p] != FREE) || (state_next[2*p+1] != FREE) || miss_next[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_ready <= '0;
    end else begin
      lookup_ready <= {BANKS{lookup_enable && !inval_req}} & ~port_busy;
    end
  end

  // Round-robin request to the second level
  logic [INDEX_BITS-1:0] pointer;
  logic [INDEX_BITS-1:0] pick;

  always_comb begin
    request_valid = 1'b0;
    pick          = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (state[pointer + INDEX_BITS'(i)] == SEARCH) begin
        request_valid = 1'b1;
        pick          = pointer + INDEX_BITS'(i);
      end
    end
  end

  assign request_vpn = entry_vpn[pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (request_taken) begin
      pointer <= pick + 1'b1;
    end
  end

  always_comb begin
    empty = 1'b1;
    for (int k = 0; k < ENTRIES; k++) begin
      if (state[k] != FREE) begin
        empty = 1'b0;
      end
    end
  end

  // Ready drops one cycle after a miss, so a port never has more than two lookups waiting. Scan shift opens every
  // clock gate, and it leaves the registers around the block as shifted until the reset reaches it, so the check is
  // off from the shift until the next reset. The flag is read by the check alone, and synthesis removes it with the
  // check.
  logic checks_on;
  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (!rst_n) begin
      checks_on <= 1'b1;
    end
    for (int p = 0; p < BANKS; p++) begin
      if (rst_n && !scan_en && checks_on && push[p]) begin
        assert (state[2*p] == FREE || state[2*p+1] == FREE)
          else $error("ccc_tlb_miss_table: port %0d has no free entry", p);
      end
    end
  end

endmodule
