// L2 model: memory image, credits, fills in any order, and the order of requests at the port
module ccc_l2_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,
  input  longint       cycle,
  input  logic         mem_req_valid,
  input  logic         mem_req_write,
  input  logic [34:0]  mem_req_addr,
  input  logic [5:0]   mem_req_id,
  input  logic [255:0] mem_req_data,
  output logic         mem_credit,
  output logic         mem_rsp_valid,
  output logic [5:0]   mem_rsp_id,
  output logic [255:0] mem_rsp_data
);

  import ccc_ref_model::*;

  localparam int CREDITS = 16;

  typedef struct {
    bit [5:0]   id;
    bit [34:0]  addr;
    bit [255:0] data;
    longint     due;
    longint     arrived;
  } fill_t;

  // Test settings
  int fill_latency_min;
  int fill_latency_max;
  int credit_latency_min;
  int credit_latency_max;
  bit hold_credits;
  bit hold_fills;
  int burst_size;
  int burst_timeout;

  // Credits let through one at a time while hold_credits is set, lines whose fills are kept back, and fills let
  // through while hold_fills is set
  int credit_allowance;
  bit held_line [bit [34:0]];
  bit released_fill [bit [5:0]];

  fill_t  fills [$];
  longint credit_due [$];
  int     credits;
  int     reset_cycles;
  bit     burst_open;
  rng     random;

  // Statistics
  int     fill_requests;
  int     write_requests;
  int     out_of_order_returns;
  int     longest_burst;
  int     burst_run;
  int     min_credits;
  bit     returned_last_cycle;

  // Requests in arrival order, the first since the last core reset, and the longest runs of one kind while
  // count_runs is set
  bit     count_runs;
  bit     sent_write [$];
  bit [34:0] sent_addr [$];
  int     first_since_reset;
  int     fill_run;
  int     write_run;
  int     longest_fill_run;
  int     longest_write_run;

  initial begin
    longint seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed * 7 + 3);
    fill_latency_min = 6;
    fill_latency_max = 40;
    credit_latency_min = 1;
    credit_latency_max = 12;
    hold_credits = 0;
    hold_fills = 0;
    burst_size = 0;
    burst_timeout = 600;
    credits = CREDITS;
    reset_cycles = 0;
    burst_open = 0;
    fill_requests = 0;
    write_requests = 0;
    out_of_order_returns = 0;
    longest_burst = 0;
    burst_run = 0;
    min_credits = CREDITS;
    returned_last_cycle = 0;
    credit_allowance = 0;
    count_runs = 0;
    first_since_reset = 0;
    fill_run = 0;
    write_run = 0;
    longest_fill_run = 0;
    longest_write_run = 0;
    mem_credit = 0;
    mem_rsp_valid = 0;
    mem_rsp_id = 0;
    mem_rsp_data = 0;
  end

  function automatic int outstanding_fills();
    return fills.size();
  endfunction

  function automatic int withheld_credits();
    return CREDITS - credits;
  endfunction

  function automatic int credits_in_hand();
    return credits;
  endfunction

  function automatic int sent_total();
    return sent_write.size();
  endfunction

  // Kinds of the requests sent from index 'first' on, W for a write-back and F for a fill
  function automatic string sent_kinds(int first);
    string text;
    text = "";
    for (int i = first; i < sent_write.size(); i++)
      text = {text, sent_write[i] ? "W" : "F"};
    return text;
  endfunction

  // The kinds sent from index 'first' on against those that the arbiter's rules give
  function automatic void expect_kinds(int first, string expected, string what);
    string seen;
    seen = sent_kinds(first);
    $display("L2: %s, sent %s, expected %s", what, seen, expected);
    if (seen != expected)
      model.fail($sformatf("L2: %s, the port sent %s, expected %s", what, seen, expected));
  endfunction

  // Whether the arbiter's alternation flop points at write-backs when request 'first' is chosen. It points at the
  // side not sent last, and at fills after a core reset.
  function automatic bit points_at_write(int first);
    return first > first_since_reset && !sent_write[first - 1];
  endfunction

  // A backlog sent from index 'first' on, one credit at a time, against the arbiter's rules
  function automatic void expect_backlog(int first, string what);
    bit [34:0] fill_lines [$];
    bit [34:0] write_lines [$];
    for (int i = first; i < sent_write.size(); i++)
      if (sent_write[i])
        write_lines.push_back(sent_addr[i]);
      else
        fill_lines.push_back(sent_addr[i]);
    expect_kinds(first, backlog_order(fill_lines, write_lines, points_at_write(first)), what);
  endfunction

  // Up to 'count' of the fills of one bank kept back let through while hold_fills is set
  function automatic int release_fills(int bank, int count);
    int released;
    released = 0;
    foreach (fills[i])
      if (released < count && fills[i].id[5:4] == 2'(bank) && !released_fill.exists(fills[i].id)) begin
        released_fill[fills[i].id] = 1;
        released++;
      end
    return released;
  endfunction

  function automatic bit outstanding_fill(bit [34:0] addr);
    foreach (fills[i])
      if (fills[i].addr == addr)
        return 1;
    return 0;
  endfunction

  function automatic void take_request();
    if (credits == 0)
      model.fail($sformatf("L2: request to %h without a credit", mem_req_addr));
    else
      credits--;
    if (credits < min_credits)
      min_credits = credits;
    credit_due.push_back(cycle + longint'(random.range(credit_latency_min, credit_latency_max)));

    if (model.trace)
      $display("%0d L2 %s %h id %h data %h", cycle, mem_req_write ? "write" : "fill ", mem_req_addr, mem_req_id,
               mem_req_write ? mem_req_data : model.image_line(mem_req_addr));
    sent_write.push_back(mem_req_write);
    sent_addr.push_back(mem_req_addr);
    if (!count_runs) begin
      fill_run = 0;
      write_run = 0;
    end else if (mem_req_write) begin
      write_run++;
      fill_run = 0;
    end else begin
      fill_run++;
      write_run = 0;
    end
    if (fill_run > longest_fill_run)
      longest_fill_run = fill_run;
    if (write_run > longest_write_run)
      longest_write_run = write_run;
    if (mem_req_write) begin
      write_requests++;
      if (mem_req_id != 0)
        model.fail($sformatf("L2: write-back to %h with id %h", mem_req_addr, mem_req_id));
      foreach (fills[i])
        if (fills[i].addr == mem_req_addr)
          model.fail($sformatf("L2: write-back to %h while its fill (id %h, cycle %0d) is outstanding",
                               mem_req_addr, fills[i].id, fills[i].arrived));
      model.write_observed(mem_req_addr, mem_req_data, cycle);
    end else begin
      fill_t fill;
      fill_requests++;
      if (mem_req_id[3:2] != 0)
        model.fail($sformatf("L2: fill of %h with id %h", mem_req_addr, mem_req_id));
      foreach (fills[i]) begin
        if (fills[i].id == mem_req_id)
          model.fail($sformatf("L2: fill id %h reused while outstanding", mem_req_id));
        if (fills[i].addr == mem_req_addr)
          model.fail($sformatf("L2: second fill of %h while one is outstanding", mem_req_addr));
      end
      model.fill_observed(mem_req_addr, mem_req_id[5:4], cycle);
      fill.id = mem_req_id;
      fill.addr = mem_req_addr;
      fill.data = model.image_line(mem_req_addr);
      fill.arrived = cycle;
      fill.due = cycle + longint'(random.range(fill_latency_min, fill_latency_max));
      fills.push_back(fill);
    end
  endfunction

  // Fills wait until a burst has gathered when bursts are on, then leave back to back in random order
  function automatic int pick_fill();
    int ready [$];
    if (hold_fills && released_fill.size() == 0)
      return -1;
    if (burst_size > 0 && !burst_open) begin
      if (fills.size() >= burst_size || (fills.size() != 0 && cycle - fills[0].arrived > longint'(burst_timeout)))
        burst_open = 1;
      else
        return -1;
    end
    foreach (fills[i])
      if ((burst_open || fills[i].due <= cycle) && !held_line.exists(fills[i].addr)
          && (!hold_fills || released_fill.exists(fills[i].id)))
        ready.push_back(i);
    if (ready.size() == 0)
      return -1;
    return ready[random.range(0, ready.size() - 1)];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // A core reset drops every request of the block: no credit, fill or data comes back for it
      fills.delete();
      credit_due.delete();
      held_line.delete();
      released_fill.delete();
      first_since_reset = sent_write.size();
      credit_allowance = 0;
      credits = CREDITS;
      burst_open = 0;
      reset_cycles++;
      mem_credit <= 0;
      mem_rsp_valid <= 0;
      returned_last_cycle = 0;
      if (judge && reset_cycles > 6 && mem_req_valid)
        model.fail("L2: request while the block is in reset");
    end else begin
      int pick;
      reset_cycles = 0;
      if (judge && mem_req_valid)
        take_request();

      mem_credit <= 0;
      if (!hold_credits || credit_allowance > 0)
        foreach (credit_due[i])
          if (credit_due[i] <= cycle) begin
            credit_due.delete(i);
            credits++;
            mem_credit <= 1;
            if (hold_credits)
              credit_allowance--;
            break;
          end

      pick = judge ? pick_fill() : -1;
      if (pick >= 0) begin
        if (pick != 0)
          out_of_order_returns++;
        burst_run = returned_last_cycle ? burst_run + 1 : 1;
        if (burst_run > longest_burst)
          longest_burst = burst_run;
        if (model.trace)
          $display("%0d L2 return id %h of %h", cycle, fills[pick].id, fills[pick].addr);
        mem_rsp_valid <= 1;
        mem_rsp_id <= fills[pick].id;
        mem_rsp_data <= fills[pick].data;
        if (released_fill.exists(fills[pick].id))
          released_fill.delete(fills[pick].id);
        fills.delete(pick);
        returned_last_cycle = 1;
        if (fills.size() == 0)
          burst_open = 0;
      end else begin
        mem_rsp_valid <= 0;
        mem_rsp_id <= 6'(random.next());
        mem_rsp_data <= {4{random.next()}};
        returned_last_cycle = 0;
      end
    end
  end

endmodule
