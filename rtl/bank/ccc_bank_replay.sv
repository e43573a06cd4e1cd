// Replay queue: 16 requests that missed, each waiting on an MSHR, for a free MSHR, or ready to issue again.
// An entry keeps its slot and its age from its first miss until it completes, and ready entries issue oldest
// first, so requests to one line replay in arrival order while other lines pass. Entries waiting for a free
// MSHR are woken one at a time, oldest first, whenever an MSHR is free.
module ccc_bank_replay
  import ccc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // oldest ready entry, issued at I
  output logic        select_valid,
  output logic [3:0]  select_entry,
  output bank_req_t   select_request,
  output logic        select_alloc,
  output logic        select_fault,
  output logic        select_nomshr,
  output logic        select_missed,
  output logic [1:0]  select_mshr,
  input  logic        issue,

  // install op issued at I
  input  logic        wake,
  input  logic [1:0]  wake_mshr,
  input  logic        wake_fault,

  // entries without an MSHR
  input  logic        mshr_free,
  input  logic        woken_done,
  output logic        any_nomshr,
  output logic [15:0] older_nomshr,

  // update at the end of M
  input  logic        write,
  input  logic        write_new,
  input  logic [3:0]  update_entry,
  input  bank_req_t   write_request,
  input  logic        write_ready,
  input  logic        write_nomshr,
  input  logic        write_alloc,
  input  logic        write_fault,
  input  logic        write_missed,
  input  logic [1:0]  write_mshr,
  input  logic        release_entry
);

  localparam int ENTRIES = REPLAY_ENTRIES;

  // Status: issued entries are in the pipeline and own their slot until M
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] nomshr;
  logic [ENTRIES-1:0] alloc;
  logic [ENTRIES-1:0] fault;
  logic [ENTRIES-1:0] missed;
  logic [1:0]         mshr [ENTRIES];

  // older[i][j]: entry j missed before entry i
  logic [ENTRIES-1:0] older [ENTRIES];
  bank_req_t          request [ENTRIES];

  logic               woken_in_flight;
  logic [ENTRIES-1:0] grant;
  logic [ENTRIES-1:0] waiting_nomshr;
  logic [ENTRIES-1:0] nomshr_grant;
  logic               wake_nomshr;
  logic [ENTRIES-1:0] mshr_wake;
  logic [3:0]         free_entry;
  logic [3:0]         target;
  logic [ENTRIES-1:0] entry_clk;

  // Oldest ready entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      grant[i] = ready[i] && !(|(older[i] & ready));
  end

  // One-hot select, so no encode and decode sits in front of the issue decision
  always_comb begin
    select_entry   = 4'd0;
    select_request = '0;
    select_alloc   = 1'b0;
    select_fault   = 1'b0;
    select_nomshr  = 1'b0;
    select_missed  = 1'b0;
    select_mshr    = 2'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_entry   = select_entry | (4'(i) & {4{grant[i]}});
      select_request = select_request | (request[i] & {$bits(bank_req_t){grant[i]}});
      select_alloc   = select_alloc | (alloc[i] & grant[i]);
      select_fault   = select_fault | (fault[i] & grant[i]);
      select_nomshr  = select_nomshr | (nomshr[i] & grant[i]);
      select_missed  = select_missed | (missed[i] & grant[i]);
      select_mshr    = select_mshr | (mshr[i] & {2{grant[i]}});
    end
  end

  assign select_valid = |ready;

  // Waiting for an MSHR
  assign waiting_nomshr = valid & nomshr & ~ready & ~issued;
  assign any_nomshr     = |(valid & nomshr);
  assign wake_nomshr    = mshr_free && !woken_in_flight && (|waiting_nomshr);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      nomshr_grant[i] = waiting_nomshr[i] && !(|(older[i] & waiting_nomshr));
      older_nomshr[i] = |(older[i] & valid & nomshr);
    end
  end

  // Waiting on the MSHR whose install op issues
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      mshr_wake[i] = wake && valid[i] && !ready[i] && !issued[i] && !nomshr[i] && !alloc[i]
                  && (mshr[i] == wake_mshr);
  end

  // Lowest free slot for a new entry
  always_comb begin
    free_entry = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i])
        free_entry = 4'(i);
    end
  end

  assign target = write_new ? free_entry : update_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      woken_in_flight <= 1'b0;
    else if (wake_nomshr)
      woken_in_flight <= 1'b1;
    else if (woken_done)
      woken_in_flight <= 1'b0;
  end

  // Status
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        valid[i]  <= 1'b0;
        ready[i]  <= 1'b0;
        issued[i] <= 1'b0;
        nomshr[i] <= 1'b0;
      end else begin
        if (issue && grant[i]) begin
          ready[i]  <= 1'b0;
          issued[i] <= 1'b1;
        end
        if (mshr_wake[i]) begin
          ready[i] <= 1'b1;
          fault[i] <= wake_fault;
        end
        if (wake_nomshr && nomshr_grant[i])
          ready[i] <= 1'b1;
        if (write && (target == 4'(i))) begin
          valid[i]  <= 1'b1;
          ready[i]  <= write_ready;
          issued[i] <= 1'b0;
          nomshr[i] <= write_nomshr;
          alloc[i]  <= write_alloc;
          fault[i]  <= write_fault;
          mshr[i]   <= write_mshr;
        end
        if (release_entry && (update_entry == 4'(i))) begin
          valid[i]  <= 1'b0;
          issued[i] <= 1'b0;
          nomshr[i] <= 1'b0;
        end
      end
    end
  end

  // Age: a new entry is younger than every valid one
  always_ff @(posedge clk) begin
    if (write && write_new) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (4'(i) == free_entry)
          older[i] <= valid & ~(ENTRIES'(1) << i);
        else
          older[i][free_entry] <= 1'b0;
      end
    end
  end

  // Outcome of the first lookup, for the miss flag
  always_ff @(posedge clk) begin
    if (write && write_new)
      missed[free_entry] <= write_missed;
  end

  // Request fields, written once when the entry is taken
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    ccc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_new && (free_entry == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    bank_req_t request_q;

    always_ff @(posedge entry_clk[i]) begin
      request_q <= write_request;
    end

    assign request[i] = request_q;
  end

endmodule
