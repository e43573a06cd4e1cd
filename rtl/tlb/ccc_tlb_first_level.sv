// First-level TLB, a fully associative table in flops searched by all four lookup ports in the same cycle.
// A lookup is registered, compared with every entry and with the entry being installed in that cycle, and the
// encoded index of the match is registered before the ppn is selected. Entries are replaced in FIFO order, and a
// lookup that matches nothing leaves the select stage as a miss.
module ccc_tlb_first_level
  import ccc_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [BANKS-1:0]         accept,
  input  logic [BANKS-1:0][35:0]   lookup_vpn,
  input  tlb_tag_t [BANKS-1:0]     lookup_tag,

  input  logic                     install_valid,
  input  logic [35:0]              install_vpn,
  input  logic [27:0]              install_ppn,
  input  logic                     clear,

  output logic [BANKS-1:0]         select_valid,
  output logic [BANKS-1:0]         select_hit,
  output logic [BANKS-1:0][35:0]   select_vpn,
  output tlb_tag_t [BANKS-1:0]     select_tag,
  output logic [BANKS-1:0][27:0]   select_ppn,
  output logic [BANKS-1:0]         miss_next,
  output logic                     busy
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int SLOTS      = 1 << INDEX_BITS;

  // Entry table
  logic [ENTRIES-1:0]    entry_valid;
  logic [35:0]           entry_vpn [ENTRIES];
  logic [27:0]           entry_ppn [ENTRIES];
  logic [INDEX_BITS-1:0] fill_index;
  logic [ENTRIES-1:0]    install_here;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      install_here[e] = install_valid && (fill_index == INDEX_BITS'(e));
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [35:0] vpn;
    logic [27:0] ppn;

    ccc_clock_gate u_gate (
      .clk         (clk),
      .enable      (install_here[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      vpn <= install_vpn;
      ppn <= install_ppn;
    end

    assign entry_vpn[e] = vpn;
    assign entry_ppn[e] = ppn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      fill_index  <= '0;
    end else if (install_valid) begin
      entry_valid <= entry_valid | install_here;
      if (fill_index == INDEX_BITS'(ENTRIES - 1)) begin
        fill_index <= '0;
      end else begin
        fill_index <= fill_index + 1'b1;
      end
    end
  end

  // Compare stage
  logic [BANKS-1:0]         compare_valid;
  logic [BANKS-1:0][35:0]   compare_vpn;
  tlb_tag_t [BANKS-1:0]     compare_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= accept;
    end
    compare_vpn <= lookup_vpn;
    compare_tag <= lookup_tag;
  end

  // The entry written in this cycle is compared with its new contents, because the select stage reads the table
  // one cycle later.
  logic [ENTRIES-1:0]    hit_vector [BANKS];
  logic [INDEX_BITS-1:0] hit_index  [BANKS];
  logic [BANKS-1:0]      hit_any;
  logic [BANKS-1:0]      install_match;

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      install_match[p] = install_valid && (install_vpn == compare_vpn[p]);
      for (int e = 0; e < ENTRIES; e++) begin
        if (install_here[e]) begin
          hit_vector[p][e] = install_match[p];
        end else begin
          hit_vector[p][e] = entry_valid[e] && (entry_vpn[e] == compare_vpn[p]);
        end
      end
      hit_any[p] = |hit_vector[p];
    end
  end

  // Index encode
  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      hit_index[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        hit_index[p] = hit_index[p] | ({INDEX_BITS{hit_vector[p][e]}} & INDEX_BITS'(e));
      end
    end
  end

  assign miss_next = compare_valid & ~hit_any;

  // Select stage
  logic [INDEX_BITS-1:0] select_index [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
    end else begin
      select_valid <= compare_valid;
    end
    select_hit <= hit_any;
    select_vpn <= compare_vpn;
    select_tag <= compare_tag;
    for (int p = 0; p < BANKS; p++) begin
      select_index[p] <= hit_index[p];
    end
  end

  // ppn select, index codes past the last entry read zero
  logic [27:0] padded_ppn [SLOTS];

  for (genvar e = 0; e < SLOTS; e++) begin : g_pad
    if (e < ENTRIES) begin : g_used
      assign padded_ppn[e] = entry_ppn[e];
    end else begin : g_unused
      assign padded_ppn[e] = '0;
    end
  end

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      select_ppn[p] = padded_ppn[select_index[p]];
    end
  end

  assign busy = |{compare_valid, select_valid};

  // A page is never installed while it is present, so the encoded index stands for a single match. Scan shift
  // opens every clock gate, so that every entry loads the install bus, and it leaves the registers around the block
  // as shifted until the reset reaches it, so the check is off from the shift until the next reset. The flag is
  // read by the check alone, and synthesis removes it with the check.
  logic checks_on;
  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (!rst_n) begin
      checks_on <= 1'b1;
    end
    for (int p = 0; p < BANKS; p++) begin
      if (rst_n && !scan_en && checks_on && compare_valid[p]) begin
        assert ((hit_vector[p] & (hit_vector[p] - 1'b1)) == '0)
          else $error("ccc_tlb_first_level: page present twice");
      end
    end
  end

endmodule
