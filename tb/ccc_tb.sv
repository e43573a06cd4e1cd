`timescale 1ns/1ps
// Self-checking top-level testbench of ccc_top
module ccc_tb;

  import ccc_ref_model::*;

  // Test surfaces, 2 overlapping 0
  localparam bit [33:0] SURFACE_BASE [4] = '{34'h0_0000_4000, 34'h2_0003_0000, 34'h0_0000_4800, 34'h0_0100_0000};
  localparam bit [25:0] SURFACE_SIZE [4] = '{26'd4096, 26'd2048, 26'd4096, 26'h10_0000};
  localparam bit [42:0] SURFACE_CBASE [4] = '{43'h000_0010_0000, {11'h5A3, 32'h0040_0000},
                                              43'h000_0080_0000, 43'h000_0400_0000};
  localparam bit [33:0] UNMAPPED = 34'h1_0000_0000;

  localparam int WATCHDOG_CYCLES = 100000;

  // Clocks and resets

  localparam real REG_START_NS = 3.7;
  localparam real REG_PERIOD_NS = 10.0;

  real    period_ns;
  real    clk_period_ns;
  logic   clk = 0;
  logic   reg_clk = 0;
  logic   rst_n = 0;
  logic   reg_rst_n = 0;
  logic   scan_en = 0;
  logic   judge = 0;
  longint cycle = 0;
  longint reg_cycle = 0;
  string  test = "";
  longint seed = 1;
  rng     random;

  // Core clock, at the functional period except while a test shifts
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_period_ns = period_ns;
    forever begin
      high = $floor(clk_period_ns * 500.0) / 1000.0;
      #(clk_period_ns - high) clk = 1;
      #(high) clk = 0;
    end
  end

  // Register clock, own phase
  initial begin
    #(REG_START_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (model != null)
      model.now = cycle;
  end

  // Every process at a reg_clk edge reads the number of edges before it
  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  function automatic bit on_reg_edge();
    longint phase;
    phase = longint'(($realtime - REG_START_NS - REG_PERIOD_NS / 2.0) * 1000.0);
    return phase % longint'(REG_PERIOD_NS * 1000.0) == 0;
  endfunction

  // DUT

  logic         rop_req_valid [4];
  logic         rop_req_ready [4];
  logic [63:0]  rop_req_data [4];
  logic         rop_rsp_valid [4];
  logic [15:0]  rop_rsp_data [4];
  logic         mmu_req_valid;
  logic         mmu_req_ready;
  logic [39:0]  mmu_req_data;
  logic         mmu_rsp_valid;
  logic [63:0]  mmu_rsp_data;
  logic         mem_req_valid;
  logic         mem_req_write;
  logic [34:0]  mem_req_addr;
  logic [5:0]   mem_req_id;
  logic [255:0] mem_req_data;
  logic         mem_credit;
  logic         mem_rsp_valid;
  logic [5:0]   mem_rsp_id;
  logic [255:0] mem_rsp_data;
  logic         csr_req;
  logic         csr_write;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [23:0]  scan_out;

  ccc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (24'h0),
    .scan_out       (scan_out),
    .rop0_req_valid (rop_req_valid[0]),
    .rop0_req_ready (rop_req_ready[0]),
    .rop0_req_data  (rop_req_data[0]),
    .rop0_rsp_valid (rop_rsp_valid[0]),
    .rop0_rsp_data  (rop_rsp_data[0]),
    .rop1_req_valid (rop_req_valid[1]),
    .rop1_req_ready (rop_req_ready[1]),
    .rop1_req_data  (rop_req_data[1]),
    .rop1_rsp_valid (rop_rsp_valid[1]),
    .rop1_rsp_data  (rop_rsp_data[1]),
    .rop2_req_valid (rop_req_valid[2]),
    .rop2_req_ready (rop_req_ready[2]),
    .rop2_req_data  (rop_req_data[2]),
    .rop2_rsp_valid (rop_rsp_valid[2]),
    .rop2_rsp_data  (rop_rsp_data[2]),
    .rop3_req_valid (rop_req_valid[3]),
    .rop3_req_ready (rop_req_ready[3]),
    .rop3_req_data  (rop_req_data[3]),
    .rop3_rsp_valid (rop_rsp_valid[3]),
    .rop3_rsp_data  (rop_rsp_data[3]),
    .mmu_req_valid  (mmu_req_valid),
    .mmu_req_ready  (mmu_req_ready),
    .mmu_req_data   (mmu_req_data),
    .mmu_rsp_valid  (mmu_rsp_valid),
    .mmu_rsp_data   (mmu_rsp_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_id     (mem_req_id),
    .mem_req_data   (mem_req_data),
    .mem_credit     (mem_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_id     (mem_rsp_id),
    .mem_rsp_data   (mem_rsp_data),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata)
  );

  // Models and drivers

  ccc_rop_driver #(.PORT(0)) u_rop0 (
    .clk(clk), .judge(judge), .cycle(cycle),
    .req_valid(rop_req_valid[0]), .req_ready(rop_req_ready[0]), .req_data(rop_req_data[0]),
    .rsp_valid(rop_rsp_valid[0]), .rsp_data(rop_rsp_data[0])
  );

  ccc_rop_driver #(.PORT(1)) u_rop1 (
    .clk(clk), .judge(judge), .cycle(cycle),
    .req_valid(rop_req_valid[1]), .req_ready(rop_req_ready[1]), .req_data(rop_req_data[1]),
    .rsp_valid(rop_rsp_valid[1]), .rsp_data(rop_rsp_data[1])
  );

  ccc_rop_driver #(.PORT(2)) u_rop2 (
    .clk(clk), .judge(judge), .cycle(cycle),
    .req_valid(rop_req_valid[2]), .req_ready(rop_req_ready[2]), .req_data(rop_req_data[2]),
    .rsp_valid(rop_rsp_valid[2]), .rsp_data(rop_rsp_data[2])
  );

  ccc_rop_driver #(.PORT(3)) u_rop3 (
    .clk(clk), .judge(judge), .cycle(cycle),
    .req_valid(rop_req_valid[3]), .req_ready(rop_req_ready[3]), .req_data(rop_req_data[3]),
    .rsp_valid(rop_rsp_valid[3]), .rsp_data(rop_rsp_data[3])
  );

  ccc_l2_model u_l2 (
    .clk(clk), .rst_n(rst_n), .judge(judge), .cycle(cycle),
    .mem_req_valid(mem_req_valid), .mem_req_write(mem_req_write), .mem_req_addr(mem_req_addr),
    .mem_req_id(mem_req_id), .mem_req_data(mem_req_data), .mem_credit(mem_credit),
    .mem_rsp_valid(mem_rsp_valid), .mem_rsp_id(mem_rsp_id), .mem_rsp_data(mem_rsp_data)
  );

  ccc_mmu_model u_mmu (
    .clk(clk), .rst_n(rst_n), .judge(judge), .cycle(cycle),
    .mmu_req_valid(mmu_req_valid), .mmu_req_ready(mmu_req_ready), .mmu_req_data(mmu_req_data),
    .mmu_rsp_valid(mmu_rsp_valid), .mmu_rsp_data(mmu_rsp_data)
  );

  ccc_csr_driver u_csr (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .rst_n(rst_n), .judge(judge), .reg_cycle(reg_cycle),
    .csr_req(csr_req), .csr_write(csr_write), .csr_addr(csr_addr), .csr_wdata(csr_wdata),
    .csr_ack(csr_ack), .csr_rdata(csr_rdata)
  );

  // Checks while in reset

  int core_reset_cycles = 0;

  // Ports closed during reset
  always @(posedge clk) begin
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
    if (judge && core_reset_cycles > 6)
      for (int p = 0; p < 4; p++) begin
        if (rop_req_ready[p])
          model.fail($sformatf("port %0d ready during core reset", p));
        if (rop_rsp_valid[p])
          model.fail($sformatf("port %0d response during core reset", p));
      end
  end

  // csr_ack at reg_clk edges, counted from the fall of each reset pin (edge 1 is the first after it). At a core
  // reset the acknowledge of an access that the core performed just before its reset took effect can still be seen
  // up to edge 4. csr_ack must be low at edge 4 of a register-port reset and edge 5 of a core reset, and at every
  // later edge while the pin is low. A minimum core reset has ended by edge 5, and is checked at that edge alone.
  localparam int REG_RESET_ACK_EDGE = 4;
  localparam int CORE_RESET_ACK_EDGE = 5;

  int   core_fall_edges = 0;
  int   register_fall_edges = 0;
  logic core_low_before = 0;
  logic register_low_before = 0;
  logic ack_high_before = 0;
  logic request_low_seen = 0;

  always @(posedge reg_clk) begin
    if (!rst_n && !core_low_before)
      core_fall_edges = 1;
    else if (core_fall_edges != 0)
      core_fall_edges++;
    if (!reg_rst_n && !register_low_before)
      register_fall_edges = 1;
    else if (register_fall_edges != 0)
      register_fall_edges++;
    core_low_before = !rst_n;
    register_low_before = !reg_rst_n;

    if (judge && csr_ack) begin
      if (core_fall_edges == CORE_RESET_ACK_EDGE || (core_fall_edges > CORE_RESET_ACK_EDGE && !rst_n))
        model.fail($sformatf("register port: csr_ack high at edge %0d after rst_n fell", core_fall_edges));
      if (register_fall_edges == REG_RESET_ACK_EDGE || (register_fall_edges > REG_RESET_ACK_EDGE && !reg_rst_n))
        model.fail($sformatf("register port: csr_ack high at edge %0d after reg_rst_n fell", register_fall_edges));
    end

    // Order of the handshake. Once csr_ack is seen high it stays high until csr_req has been sampled low at an
    // earlier edge, except where a reset may take it down.
    if (judge && ack_high_before && !csr_ack && !request_low_seen && reg_rst_n
        && !(core_fall_edges >= 1 && core_fall_edges <= CORE_RESET_ACK_EDGE)
        && !(register_fall_edges >= 1 && register_fall_edges <= REG_RESET_ACK_EDGE))
      model.fail($sformatf("register port: csr_ack fell with csr_req never sampled low, edge %0d after rst_n fell",
                           core_fall_edges));
    request_low_seen = csr_ack && (request_low_seen || !csr_req);
    ack_high_before = csr_ack;
  end

  // Port helpers

  function automatic void rop_push(int port, bit [3:0] op, bit [3:0] state, bit [47:0] va, int gap = 0,
                                   int expect_error = EXPECT_MODEL, int expect_miss = EXPECT_MODEL);
    case (port)
      0: u_rop0.push(op, state, va, gap, expect_error, expect_miss);
      1: u_rop1.push(op, state, va, gap, expect_error, expect_miss);
      2: u_rop2.push(op, state, va, gap, expect_error, expect_miss);
      default: u_rop3.push(op, state, va, gap, expect_error, expect_miss);
    endcase
  endfunction

  function automatic int rop_queued(int port);
    case (port)
      0: return u_rop0.queue.size();
      1: return u_rop1.queue.size();
      2: return u_rop2.queue.size();
      default: return u_rop3.queue.size();
    endcase
  endfunction

  function automatic longint rop_accepted(int port);
    case (port)
      0: return u_rop0.accepted_total;
      1: return u_rop1.accepted_total;
      2: return u_rop2.accepted_total;
      default: return u_rop3.accepted_total;
    endcase
  endfunction

  function automatic int rop_last_id(int port);
    case (port)
      0: return u_rop0.last_id;
      1: return u_rop1.last_id;
      2: return u_rop2.last_id;
      default: return u_rop3.last_id;
    endcase
  endfunction

  function automatic void rop_drop_all();
    u_rop0.drop();
    u_rop1.drop();
    u_rop2.drop();
    u_rop3.drop();
  endfunction

  function automatic int rop_holds_op(bit [3:0] op);
    return u_rop0.holds_op(op) + u_rop1.holds_op(op) + u_rop2.holds_op(op) + u_rop3.holds_op(op);
  endfunction

  function automatic bit ports_idle();
    return u_rop0.idle() && u_rop1.idle() && u_rop2.idle() && u_rop3.idle();
  endfunction

  // Requests are pushed between edges, so that every driver sees them at the same edge
  task automatic sync();
    @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 10000);
    int count;
    count = 0;
    while (!(ports_idle() && model.outstanding_count() == 0) && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (count >= limit) begin
      model.fail($sformatf("no progress for %0d cycles, %0d requests unanswered", limit, model.outstanding_count()));
      for (int p = 0; p < 4; p++)
        $display("  port %0d oldest unanswered: %s", p, model.oldest(p));
      finish();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // One request, answered before the next step, while others stay in flight
  task automatic rop_serial(int port, bit [3:0] op, bit [3:0] state, bit [47:0] va);
    longint count;
    int id;
    count = rop_accepted(port);
    sync();
    rop_push(port, op, state, va);
    for (int i = 0; i < 2000 && rop_accepted(port) == count; i++)
      @(negedge clk);
    id = rop_last_id(port);
    for (int i = 0; i < 2000 && model.requests[id].responded < 0; i++)
      @(negedge clk);
    if (model.requests[id].responded < 0)
      model.fail($sformatf("no response in 2000 cycles: %s", model.describe(id)));
  endtask

  function automatic bit [47:0] va_of(int sid, int line, int tile);
    bit [33:0] page;
    page = model.surface_base[sid] + 34'(line);
    return {page, 6'(tile), 8'(random.next())};
  endfunction

  function automatic bit [34:0] pa_of(int sid, int line);
    bit [2:0] found_sid;
    bit [25:0] found_line;
    bit [35:0] vpn;
    bit [34:0] pa;
    if (!model.decode(va_of(sid, line, 0), found_sid, found_line, vpn, pa))
      model.fail($sformatf("bench: surface %0d line %h is not mapped", sid, line));
    return pa;
  endfunction

  function automatic bit [35:0] vpn_of(int sid, int line);
    bit [42:0] control;
    control = model.surface_cbase[sid] + 43'(line);
    return control[42:7];
  endfunction

  function automatic bit [3:0] any_state();
    return 4'(random.range(0, 4));
  endfunction

  // Register helpers

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    u_csr.access(1, addr, data, unused, done);
    if (!done)
      model.fail($sformatf("register write of %h to %h not completed", data, addr));
    else
      void'(model.register_write(addr, data));
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    bit done;
    u_csr.access(0, addr, 0, data, done);
    if (!done)
      model.fail($sformatf("register read of %h not completed", addr));
  endtask

  task automatic reg_check(bit [15:0] addr, bit [31:0] expected, string what = "");
    bit [31:0] data;
    reg_read(addr, data);
    if (data != expected)
      model.fail($sformatf("register %h reads %h, expected %h %s", addr, data, expected, what));
  endtask

  function automatic bit [15:0] surface_reg(int entry, bit [15:0] field);
    return REG_SURFACE + 16'(entry * 32) + field;
  endfunction

  task automatic program_surface(int entry, int sid = -1, bit [33:0] base = 0, bit [25:0] size = 0,
                                 bit [42:0] cbase = 0);
    if (sid >= 0) begin
      base = SURFACE_BASE[sid];
      size = SURFACE_SIZE[sid];
      cbase = SURFACE_CBASE[sid];
    end
    if (model.surface_enable[entry])
      reg_write(surface_reg(entry, SURF_EN), 0);
    reg_write(surface_reg(entry, SURF_BASE_LO), base[31:0]);
    reg_write(surface_reg(entry, SURF_BASE_HI), {30'h0, base[33:32]});
    reg_write(surface_reg(entry, SURF_SIZE), {6'h0, size});
    reg_write(surface_reg(entry, SURF_CBASE_LO), cbase[31:0]);
    reg_write(surface_reg(entry, SURF_CBASE_HI), {21'h0, cbase[42:32]});
    reg_write(surface_reg(entry, SURF_EN), 1);
  endtask

  task automatic check_entry(int entry, string what);
    for (int f = 0; f <= 5; f++)
      reg_check(surface_reg(entry, 16'(4 * f)), model.register_value(surface_reg(entry, 16'(4 * f))), what);
  endtask

  task automatic check_all_registers(string what);
    reg_check(REG_CTRL, 0, what);
    reg_check(REG_STATUS, model.ignored_flag ? STATUS_IGNORED : 0, what);
    for (int i = 0; i < 8; i++)
      check_entry(i, what);
  endtask

  // Flush

  longint flush_started;
  int     flush_writes;
  int     flush_fills;
  int     flush_lines;

  // A flush is a barrier: every request accepted before the ports closed is answered and in L2 by the time
  // FLUSH_BUSY reads 0, and none is accepted while it is busy. Requests accepted after the last read that
  // found it busy may already be cached again, so their lines are left out of the comparison.
  task automatic flush();
    bit [31:0] status;
    int polls;
    int first_request;
    int first_after;
    longint written;
    longint busy_seen;
    int writes_before;
    int fills_before;
    first_request = model.requests.size();
    writes_before = u_l2.write_requests;
    fills_before = u_l2.fill_requests;
    model.flush_begin();
    flush_started = cycle;
    reg_write(REG_CTRL, 1);
    written = cycle;
    busy_seen = -1;
    polls = 0;
    do begin
      longint asked;
      asked = cycle;
      reg_read(REG_STATUS, status);
      if (status[0])
        busy_seen = asked;
      polls++;
    end while (status[0] && polls < 100);
    if (status[0])
      model.fail("flush: FLUSH_BUSY never cleared");
    flush_writes = u_l2.write_requests - writes_before;
    flush_fills = u_l2.fill_requests - fills_before;

    first_after = model.earliest_outstanding();
    if (first_after >= 0 && model.requests[first_after].accepted < (busy_seen >= 0 ? busy_seen : flush_started))
      model.fail($sformatf("flush finished with a request from before it unanswered: %s",
                           model.describe(first_after)));
    if (busy_seen >= 0)
      for (int i = first_request; i < model.requests.size(); i++)
        if (model.requests[i].accepted > written && model.requests[i].accepted < busy_seen)
          model.fail($sformatf("request accepted during a flush: %s", model.describe(i)));
    flush_lines = model.compare_image(busy_seen >= 0 ? busy_seen : flush_started);
    model.flush_end();
  endtask

  // Idle flush and comparison
  task automatic flush_and_compare(string what);
    wait_idle();
    flush();
    wait_idle();
    $display("compare after %s: %0d lines, %0d write-backs in the flush", what, flush_lines, flush_writes);
  endtask

  // Flush of a clean cache
  task automatic flush_expect_clean(string what);
    flush();
    if (flush_writes != 0)
      model.fail($sformatf("%s: %0d write-backs from a flush of a clean cache", what, flush_writes));
    if (flush_fills != 0)
      model.fail($sformatf("%s: %0d fills during a flush with no traffic", what, flush_fills));
  endtask

  // Random traffic

  int  traffic_read = 45;
  int  traffic_write = 40;
  int  traffic_clear = 5;
  int  traffic_cond = 0;
  int  traffic_bad_op = 3;
  int  traffic_bad_state = 2;
  int  traffic_unmapped = 5;
  int  traffic_gap_percent = 30;
  int  traffic_gap_max = 8;
  int  traffic_hot_percent = 50;
  int  traffic_hot_lines = 12;
  int  traffic_hot_sets = 4;
  int  traffic_line_span = 1024;
  int  traffic_max_outstanding = 24;
  int  traffic_surfaces [$];
  bit  traffic_own_bank = 0;
  bit  traffic_run = 0;

  // Requests from several ports to one tile are kept short, so that the model can order them
  function automatic void make_request(int port);
    int roll;
    int sid;
    int line;
    int tile;
    bit [3:0] op;
    bit [3:0] state;
    bit [47:0] va;
    bit [2:0] found_sid;
    bit [25:0] found_line;
    bit [35:0] vpn;
    bit [34:0] pa;
    roll = random.range(0, 99);
    if (roll < traffic_unmapped) begin
      va = {UNMAPPED + 34'(random.range(0, 1 << 20)), 14'(random.next())};
      rop_push(port, random.chance(50) ? OP_READ : OP_WRITE, any_state(), va, traffic_gap());
      return;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      sid = traffic_surfaces[random.range(0, traffic_surfaces.size() - 1)];
      if (random.chance(traffic_hot_percent))
        line = (random.range(0, traffic_hot_lines - 1) << 8) | (random.range(0, traffic_hot_sets - 1) << 2)
               | random.range(0, 3);
      else
        line = random.range(0, traffic_line_span - 1);
      if (line >= int'(model.surface_size[sid]))
        line = line % int'(model.surface_size[sid]);
      if (traffic_own_bank)
        line = (line & ~3) | port;
      tile = random.range(0, 63);
      va = va_of(sid, line, tile);
      if (!model.decode(va, found_sid, found_line, vpn, pa))
        continue;
      if (model.pending_ports(pa, tile, port) == 0)
        break;
      if (model.pending_events(pa, tile) < 3 && random.chance(25))
        break;
    end
    roll = random.range(0, 99);
    state = 4'(random.next());
    if (roll < traffic_read + traffic_write && roll >= traffic_read)
      state = any_state();
    if (roll < traffic_read)
      op = OP_READ;
    else if (roll < traffic_read + traffic_write)
      op = OP_WRITE;
    else if (roll < traffic_read + traffic_write + traffic_clear)
      op = OP_CLEAR_LINE;
    else if (roll < traffic_read + traffic_write + traffic_clear + traffic_cond) begin
      op = OP_COND_UPDATE;
      state = any_state();
    end else if (roll < traffic_read + traffic_write + traffic_clear + traffic_cond + traffic_bad_op)
      op = 4'(random.range(ECO_A ? int'(OP_COND_UPDATE) + 1 : int'(OP_COND_UPDATE), 15));
    else begin
      op = OP_WRITE;
      state = 4'(random.range(5, 15));
    end
    rop_push(port, op, state, va, traffic_gap());
  endfunction

  function automatic int traffic_gap();
    return random.chance(traffic_gap_percent) ? random.range(1, traffic_gap_max) : 0;
  endfunction

  task automatic traffic_port(int port);
    while (traffic_run) begin
      @(negedge clk);
      if (rop_queued(port) == 0 && model.port_outstanding(port) < traffic_max_outstanding && traffic_run)
        make_request(port);
    end
  endtask

  task automatic traffic_start();
    traffic_run = 1;
    fork
      traffic_port(0);
      traffic_port(1);
      traffic_port(2);
      traffic_port(3);
    join_none
  endtask

  task automatic traffic_stop();
    traffic_run = 0;
    @(negedge clk);
  endtask

  task automatic traffic_for(int cycles);
    traffic_start();
    wait_cycles(cycles);
    traffic_stop();
  endtask

  // Start and end

  // Resets and the judging flag change on falling edges, away from the block's sampling edges
  // The SRAM wrappers' assertions wait for the first reset, because before it the flops hold whatever the
  // simulator gave them (gate-level runs start them random or at one)
  task automatic start_up();
    $assertoff(0, dut);
    rst_n = 0;
    reg_rst_n = 0;
    repeat (5) @(posedge reg_clk);
    @(negedge clk);
    $asserton(0, dut);
    judge = 1;
    repeat (2) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge reg_clk);
    reg_rst_n = 1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (!(rop_req_ready[0] && rop_req_ready[1] && rop_req_ready[2] && rop_req_ready[3]) && count < 200) begin
      @(negedge clk);
      count++;
    end
    if (count >= 200)
      model.fail("ports not ready after reset");
  endtask

  task automatic finish();
    $display("FIGURE cycles %0d", cycle);
    $display("responses %0d, misses %0d, ordered by search %0d, fills %0d, write-backs %0d, walks %0d",
             model.responses, model.misses_seen, model.resolutions_by_search, u_l2.fill_requests,
             u_l2.write_requests, u_mmu.walk_count);
    $display("fewest credits %0d, longest fill burst %0d, fills out of order %0d, most walks %0d, slowest acknowledge %0d",
             u_l2.min_credits, u_l2.longest_burst, u_l2.out_of_order_returns, u_mmu.most_outstanding, u_csr.slowest);
    if (model.errors != 0)
      $display("BENCH FAIL: %0d errors", model.errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog and early end
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    model.fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
    finish();
  end

  always @(negedge clk)
    if (model != null && model.errors >= model.max_errors)
      finish();

  // Tests

  // Line k of a set in a bank
  function automatic int set_line(int bank, int set, int k);
    return (k << 8) | (set << 2) | bank;
  endfunction

  // Sustained workload
  localparam int WINDOW = 2000;

  task automatic test_workload();
    longint start_count [4];
    longint total;
    int worst;
    real rate;
    program_surface(0, 0);

    // Warm-up, one line per set
    sync();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 16; k++)
        rop_push(p, OP_READ, 0, va_of(0, set_line(p, k, 0), random.range(0, 63)));
    wait_idle();

    // Saturated hits
    sync();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < WINDOW + 400; i++) begin
        int k;
        k = (i / 8) % 16;
        if (i % 8 < 2)
          rop_push(p, OP_WRITE, any_state(), va_of(0, set_line(p, k, 0), 5));
        else if (i % 8 < 4)
          rop_push(p, OP_WRITE, any_state(), va_of(0, set_line(p, k, 0), random.range(0, 63)));
        else
          rop_push(p, random.chance(50) ? OP_READ : OP_WRITE, any_state(),
                   va_of(0, set_line(p, random.range(0, 15), 0), random.range(0, 63)));
      end
    wait_cycles(150);
    for (int p = 0; p < 4; p++)
      start_count[p] = rop_accepted(p);
    wait_cycles(WINDOW);
    total = 0;
    for (int p = 0; p < 4; p++)
      total += rop_accepted(p) - start_count[p];
    rate = real'(total) / (4.0 * WINDOW);
    wait_idle();

    // Uncontended hit latency
    worst = 0;
    for (int j = 0; j < 8; j++)
      for (int p = 0; p < 4; p++) begin
        int id;
        int latency;
        wait_cycles(4);
        rop_push(p, j % 2 == 1 ? OP_WRITE : OP_READ, any_state(),
                 va_of(0, set_line(p, random.range(0, 15), 0), random.range(0, 63)), 0, EXPECT_CLEAR, EXPECT_CLEAR);
        wait_idle();
        id = rop_last_id(p);
        latency = int'(model.requests[id].responded - model.requests[id].accepted);
        if (latency > worst)
          worst = latency;
      end

    // Mixed traffic for activity
    traffic_clear = 0;
    traffic_bad_op = 0;
    traffic_bad_state = 0;
    traffic_unmapped = 0;
    traffic_read = 50;
    traffic_write = 50;
    traffic_hot_percent = 0;
    traffic_line_span = 320;
    traffic_gap_percent = 20;
    traffic_gap_max = 3;
    traffic_surfaces = '{0};
    traffic_for(6000);
    flush_and_compare("workload");

    $display("FIGURE lookups_per_bank_cycle %.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (rate < 1.0)
      model.fail($sformatf("saturated hits: %.3f lookups per bank per cycle, 1.0 required", rate));
    if (worst > 10)
      model.fail($sformatf("hit latency %0d cycles, at most 10 allowed", worst));
  endtask

  // Forwarding and shared tiles
  task automatic test_hits();
    int same_cycle;
    program_surface(0, 0);
    sync();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 16; k++)
        rop_push(p, OP_READ, 0, va_of(0, set_line(p, k, 0), 0));
    wait_idle();

    // Forwarding distances 1 to 4
    for (int d = 1; d <= 4; d++)
      for (int variant = 0; variant < 4; variant++) begin
        int target;
        int tile;
        target = random.range(0, 15);
        tile = random.range(0, 63);
        sync();
        rop_push(0, OP_WRITE, any_state(), va_of(0, set_line(0, target, 0), tile));
        for (int i = 1; i < d; i++) begin
          int other;
          other = (target + i) % 16;
          if (variant == 2)
            rop_push(0, OP_READ, 0, va_of(0, set_line(0, target, 0), (tile + i) % 64));
          else
            rop_push(0, variant == 1 ? OP_WRITE : OP_READ, any_state(),
                     va_of(0, set_line(0, other, 0), random.range(0, 63)));
        end
        rop_push(0, variant == 3 ? OP_WRITE : OP_READ, any_state(), va_of(0, set_line(0, target, 0), tile));
        wait_idle();
      end

    // Same distances across ports
    for (int d = 1; d <= 4; d++) begin
      int target;
      int tile;
      target = random.range(0, 15);
      tile = random.range(0, 63);
      sync();
      rop_push(1, OP_WRITE, any_state(), va_of(0, set_line(1, target, 0), tile));
      rop_push(2, OP_READ, 0, va_of(0, set_line(1, target, 0), tile), d);
      rop_push(3, OP_WRITE, any_state(), va_of(0, set_line(1, target, 0), tile), d + 1);
      wait_idle();
    end

    // Back-to-back writes
    for (int p = 0; p < 4; p++) begin
      int target;
      target = random.range(0, 15);
      sync();
      for (int i = 0; i < 6; i++)
        rop_push(p, OP_WRITE, 4'(i % 5), va_of(0, set_line(p, target, 0), 17));
      for (int t = 0; t < 8; t++)
        rop_push(p, OP_WRITE, any_state(), va_of(0, set_line(p, target, 0), 16 + t));
      for (int t = 0; t < 8; t++)
        rop_push(p, OP_READ, 0, va_of(0, set_line(p, target, 0), 16 + t));
    end
    wait_idle();

    // One tile from several ports
    same_cycle = 0;
    for (int trial = 0; trial < 12; trial++) begin
      int bank;
      int target;
      int tile;
      int ports;
      longint accepted [4];
      bank = trial % 4;
      target = random.range(0, 15);
      tile = random.range(0, 63);
      ports = trial < 6 ? 2 : 4;
      wait_cycles(2);
      for (int p = 0; p < ports; p++)
        rop_push(p, (trial + p) % 3 == 0 ? OP_READ : OP_WRITE, any_state(), va_of(0, set_line(bank, target, 0), tile));
      wait_idle();
      for (int p = 0; p < ports; p++)
        accepted[p] = model.requests[rop_last_id(p)].accepted;
      if (accepted[0] == accepted[1])
        same_cycle++;
      sync();
      rop_push(bank, OP_READ, 0, va_of(0, set_line(bank, target, 0), tile));
      wait_idle();
    end
    if (same_cycle == 0)
      model.fail("hits: requests to one tile never entered two ports in one cycle");

    // Ports meeting on warm lines
    traffic_read = 50;
    traffic_write = 50;
    traffic_clear = 0;
    traffic_bad_op = 0;
    traffic_bad_state = 0;
    traffic_unmapped = 0;
    traffic_hot_percent = 0;
    traffic_line_span = 64;
    traffic_gap_percent = 10;
    traffic_gap_max = 2;
    traffic_surfaces = '{0};
    traffic_for(6000);
    flush_and_compare("hits");
  endtask

  // Tree pseudo-LRU of one set as the specification gives it: bit 0 points to the victim pair, bit 1 into ways 0
  // and 1, bit 2 into ways 2 and 3
  function automatic bit [2:0] order_touch(bit [2:0] order, int way);
    order[0] = way < 2;
    if (way < 2)
      order[1] = way == 0;
    else
      order[2] = way == 2;
    return order;
  endfunction

  function automatic int order_victim(bit [2:0] order);
    if (!order[0])
      return order[1] ? 1 : 0;
    return order[2] ? 3 : 2;
  endfunction

  function automatic int line_writes(bit [34:0] pa);
    return model.lines.exists(pa) ? model.lines[pa].writes : 0;
  endfunction

  // Every set of every bank is filled with four dirty lines and then takes four new dirty lines, one per round,
  // so each round writes back exactly the victim that the tree predicts in every set. Half of the sets are tested
  // at a time. Right before each round a hit in a set of the other half touches the way that the tested sets are
  // about to evict, so a set whose tree bit follows every touch in its bank, or never moves, evicts another way in
  // one of the four rounds, whichever set of its bank fills first.
  task automatic replacement_rounds();
    bit [2:0]  order [4][64];
    int        way_line [4][64][4];
    bit [34:0] pa [4][64][8];
    int        writes_before [4][64][8];
    int        victim [4][64];
    int        missing;

    // Ways are taken lowest first, so line k lands in way k
    for (int k = 0; k < 4; k++) begin
      sync();
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 64; s++)
          rop_push((b + s) % 4, OP_WRITE, any_state(), va_of(0, set_line(b, s, k), random.range(0, 63)));
      wait_idle();
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 64; s++) begin
          order[b][s] = order_touch(order[b][s], k);
          way_line[b][s][k] = k;
        end
    end
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 64; s++)
        for (int k = 0; k < 8; k++)
          pa[b][s][k] = pa_of(0, set_line(b, s, k));

    for (int half = 0; half < 2; half++) begin
      int other;
      other = half == 0 ? 63 : 0;
      for (int j = 0; j < 4; j++) begin
        for (int b = 0; b < 4; b++)
          for (int s = 0; s < 64; s++) begin
            victim[b][s] = order_victim(order[b][s]);
            for (int k = 0; k < 8; k++)
              writes_before[b][s][k] = line_writes(pa[b][s][k]);
          end

        // Set 63 serves as the other set in the first half, so sets 1 and 33 stand for their halves
        sync();
        for (int b = 0; b < 4; b++) begin
          int way;
          way = victim[b][half * 32 + 1];
          rop_push(b, OP_READ, 0, va_of(0, set_line(b, other, way_line[b][other][way]), 0));
          order[b][other] = order_touch(order[b][other], way);
        end
        wait_idle();

        sync();
        for (int b = 0; b < 4; b++)
          for (int s = half * 32; s < half * 32 + 32; s++)
            rop_push((b + s + j) % 4, OP_WRITE, any_state(), va_of(0, set_line(b, s, 4 + j), random.range(0, 63)),
                     0, EXPECT_CLEAR, EXPECT_SET);
        wait_idle();

        // Write-backs leave after their translation
        for (int i = 0; i < 400; i++) begin
          missing = 0;
          for (int b = 0; b < 4; b++)
            for (int s = half * 32; s < half * 32 + 32; s++) begin
              int k;
              k = way_line[b][s][victim[b][s]];
              if (line_writes(pa[b][s][k]) == writes_before[b][s][k])
                missing++;
            end
          if (missing == 0)
            break;
          @(negedge clk);
        end
        for (int b = 0; b < 4; b++)
          for (int s = half * 32; s < half * 32 + 32; s++)
            for (int k = 0; k < 8; k++) begin
              int count;
              int expected;
              count = line_writes(pa[b][s][k]) - writes_before[b][s][k];
              expected = k == way_line[b][s][victim[b][s]] ? 1 : 0;
              if (count != expected)
                model.fail($sformatf("misses: bank %0d set %0d line %h written back %0d times in round %0d, %0d expected",
                                     b, s, set_line(b, s, k), count, j, expected));
            end

        for (int b = 0; b < 4; b++)
          for (int s = half * 32; s < half * 32 + 32; s++) begin
            order[b][s] = order_touch(order[b][s], victim[b][s]);
            way_line[b][s][victim[b][s]] = 4 + j;
          end
      end
    end
  endtask

  // Misses and write-back ordering
  task automatic test_misses();
    int remiss_before;
    program_surface(0, 0);
    program_surface(1, 1);

    // Replacement order
    u_l2.fill_latency_min = 2;
    u_l2.fill_latency_max = 10;
    replacement_rounds();
    flush_and_compare("misses, replacement order");

    // Full replay queue. Sixteen requests to four missing lines fill every replay entry of each bank before the
    // first fill returns, so every entry waits on an MSHR and must be woken by its fill.
    u_l2.fill_latency_min = 150;
    u_l2.fill_latency_max = 200;
    sync();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++)
        for (int b = 0; b < 4; b++)
          rop_push(p, (p + i) % 2 == 1 ? OP_WRITE : OP_READ, any_state(),
                   va_of(0, set_line(b, 44 + i, 1), random.range(0, 63)));
    wait_idle();
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;

    // Dirty evictions
    sync();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 8; k++)
        rop_push(b, OP_WRITE, any_state(), va_of(0, set_line(b, 3, k), random.range(0, 63)));
    wait_idle();
    sync();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 8; k++)
        rop_push((b + 1) % 4, OP_READ, 0, va_of(0, set_line(b, 3, k), random.range(0, 63)));
    wait_idle();

    // Eviction right behind a hit
    sync();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++)
        rop_push(b, OP_WRITE, any_state(), va_of(0, set_line(b, 5, k), random.range(0, 63)));
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      sync();
      for (int b = 0; b < 4; b++) begin
        rop_push(b, OP_WRITE, any_state(), va_of(0, set_line(b, 5, k), random.range(0, 63)));
        rop_push(b, OP_READ, 0, va_of(0, set_line(b, 5, 4 + k), random.range(0, 63)), k % 2);
      end
      wait_idle();
    end
    sync();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 8; k++)
        rop_push(b, OP_READ, 0, va_of(0, set_line(b, 5, k), random.range(0, 63)));
    wait_idle();

    // More misses than MSHRs
    u_l2.fill_latency_min = 60;
    u_l2.fill_latency_max = 100;
    sync();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 6; i++)
        for (int b = 0; b < 4; b++)
          rop_push(p, i % 2 == 1 ? OP_WRITE : OP_READ, any_state(), va_of(1, set_line(b, 8 + p * 6 + i, 0), random.range(0, 63)));
    wait_idle();

    // Fills out of order, back to back
    u_l2.burst_size = 12;
    sync();
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++)
        rop_push(p, OP_READ, 0, va_of(1, set_line(b, 40 + p, 1), random.range(0, 63)));
    wait_idle();
    u_l2.burst_size = 0;
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;
    if (u_l2.longest_burst < 8 || u_l2.out_of_order_returns == 0)
      model.fail($sformatf("misses: fills were not returned out of order and back to back (longest run %0d)",
                           u_l2.longest_burst));

    // Re-misses behind write-backs, credits held
    sync();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++)
        rop_push(b, OP_WRITE, any_state(), va_of(0, set_line(b, 7, k), random.range(0, 63)));
    wait_idle();
    wait_cycles(60);
    remiss_before = model.remiss_behind_writeback;
    u_l2.hold_credits = 1;
    sync();
    for (int b = 0; b < 4; b++)
      for (int k = 4; k < 8; k++)
        rop_push(b, OP_READ, 0, va_of(0, set_line(b, 7, k), random.range(0, 63)));
    wait_cycles(200);
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++)
        rop_push(b, OP_READ, 0, va_of(0, set_line(b, 7, k), random.range(0, 63)));
    wait_cycles(400);
    u_l2.hold_credits = 0;
    wait_idle();
    if (model.remiss_behind_writeback == remiss_before)
      model.fail("misses: no re-miss waited behind its own write-back");

    // Three writes around a miss
    u_l2.fill_latency_min = 24;
    u_l2.fill_latency_max = 24;
    u_mmu.latency_min = 16;
    u_mmu.latency_max = 16;
    u_mmu.ready_percent = 100;
    for (int delay = 0; delay < 72; delay += 8) begin
      sync();
      for (int b = 0; b < 4; b++) begin
        int line;
        int tile;
        line = set_line(b, 20 + (delay / 8) % 8, 4 + delay / 64);
        tile = random.range(0, 63);
        rop_push(b, OP_WRITE, 4'(1 + b % 4), va_of(1, line, tile));
        rop_push(b, OP_WRITE, 4'(2 + b % 3), va_of(1, line, tile), b);
        rop_push(b, OP_WRITE, 4'(b % 5), va_of(1, line, tile), delay + b * 2);
      end
      wait_idle();
    end
    for (int delay = 0; delay < 16; delay++) begin
      int line;
      int tile;
      line = set_line(delay % 4, 32 + delay / 4, 6);
      tile = random.range(0, 63);
      sync();
      rop_push(delay % 4, OP_WRITE, 4'(1 + delay % 4), va_of(1, line, tile));
      rop_push((delay + 1) % 4, OP_WRITE, 4'(delay % 5), va_of(1, line, tile), 1);
      rop_push((delay + 2) % 4, OP_WRITE, 4'(4 - delay % 5), va_of(1, line, tile), delay * 4);
      wait_idle();
    end
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;
    u_mmu.latency_min = 4;
    u_mmu.latency_max = 30;
    u_mmu.ready_percent = 85;

    // Miss-heavy traffic
    traffic_clear = 0;
    traffic_bad_op = 0;
    traffic_bad_state = 0;
    traffic_unmapped = 0;
    traffic_read = 50;
    traffic_write = 50;
    traffic_hot_percent = 80;
    traffic_line_span = 4096;
    traffic_surfaces = '{0, 1};
    u_l2.burst_size = 6;
    u_l2.burst_timeout = 80;
    traffic_for(2500);
    u_l2.burst_size = 0;
    flush_and_compare("misses");

    mshr_wait_cases();
    arbiter_cases();
    evicted_waiter_cases();
  endtask

  // CLEAR_LINE
  task automatic test_clear_line();
    bit [34:0] pa;
    program_surface(0, 0);
    program_surface(1, 1);

    // Hits
    sync();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++)
        rop_push(b, k < 2 ? OP_WRITE : OP_READ, any_state(), va_of(0, set_line(b, 2, k), random.range(0, 63)));
    wait_idle();
    sync();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++) begin
        int tile;
        tile = random.range(0, 63);
        rop_push(b, OP_CLEAR_LINE, any_state(), va_of(0, set_line(b, 2, k), tile));
        rop_push(b, OP_READ, 0, va_of(0, set_line(b, 2, k), tile));
        rop_push(b, OP_READ, 0, va_of(0, set_line(b, 2, k), (tile + 7) % 64));
      end
    wait_idle();

    // Misses allocate without a fill
    sync();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 3; k++) begin
        rop_push(b, OP_CLEAR_LINE, any_state(), va_of(0, set_line(b, 9, k), random.range(0, 63)));
        rop_push(b, OP_READ, 0, va_of(0, set_line(b, 9, k), random.range(0, 63)), 3);
      end
    wait_idle();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 3; k++)
        if (model.lines[pa_of(0, set_line(b, 9, k))].fills != 0)
          model.fail($sformatf("clear_line: a missing CLEAR_LINE fetched line %h", set_line(b, 9, k)));

    // Allocation behind a deep replay queue
    // Ten requests to three missing lines wait on slow fills in bank 0, so a missing CLEAR_LINE takes replay
    // entry 10 and the last MSHR. The waiters must then replay as lookups of their own lines.
    u_l2.fill_latency_min = 150;
    u_l2.fill_latency_max = 200;
    sync();
    for (int i = 0; i < 10; i++)
      rop_push(0, i % 3 == 2 ? OP_READ : OP_WRITE, 4'(1 + i % 4), va_of(0, set_line(0, 50 + i % 3, 5), 20 + i / 3));
    rop_push(0, OP_CLEAR_LINE, 0, va_of(0, set_line(0, 53, 5), 0));
    wait_idle();
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;
    sync();
    for (int i = 0; i < 4; i++)
      for (int tile = 20; tile < 24; tile++)
        rop_push(0, OP_READ, 0, va_of(0, set_line(0, 50 + i, 5), tile));
    wait_idle();

    // Allocations under a full lookup stream
    for (int bank = 0; bank < 4; bank += 2) begin
      sync();
      for (int k = 0; k < 4; k++)
        rop_push(0, OP_READ, 0, va_of(0, set_line(bank, 40 + k, 0), 0));
      wait_idle();
      sync();
      for (int i = 0; i < 300; i++) begin
        rop_push(0, random.chance(50) ? OP_READ : OP_WRITE, any_state(),
                 va_of(0, set_line(bank, 40 + i % 4, 0), random.range(0, 63)));
        rop_push(3, random.chance(50) ? OP_READ : OP_WRITE, any_state(),
                 va_of(0, set_line(bank, 40 + (i + 2) % 4, 0), random.range(0, 63)));
      end
      for (int i = 0; i < 24; i++) begin
        rop_push(1, OP_CLEAR_LINE, any_state(), va_of(1, set_line(bank, i, 2), random.range(0, 63)));
        rop_push(2, OP_READ, 0, va_of(1, set_line(bank, 24 + i, 2), random.range(0, 63)));
      end
      wait_idle();
    end

    // Accesses behind a missing CLEAR_LINE
    for (int gap = 0; gap < 6; gap++) begin
      int line;
      int tile;
      line = set_line(gap % 4, 50 + gap, 3);
      tile = random.range(0, 63);
      sync();
      rop_push(gap % 4, OP_CLEAR_LINE, 0, va_of(1, line, random.range(0, 63)));
      rop_push(gap % 4, OP_WRITE, 4'(1 + gap % 4), va_of(1, line, tile), gap);
      rop_push(gap % 4, OP_READ, 0, va_of(1, line, tile));
      rop_push(gap % 4, OP_READ, 0, va_of(1, line, (tile + 1) % 64));
      line = set_line(gap % 4, 50 + gap, 4);
      rop_push((gap + 1) % 4, OP_CLEAR_LINE, 0, va_of(1, line, random.range(0, 63)));
      rop_push((gap + 2) % 4, OP_WRITE, 4'(4 - gap % 4), va_of(1, line, tile), gap + 1);
      rop_push((gap + 2) % 4, OP_READ, 0, va_of(1, line, tile));
      wait_idle();
      pa = pa_of(1, set_line(gap % 4, 50 + gap, 3));
      if (model.lines[pa].fills != 0)
        model.fail($sformatf("clear_line: a request behind a missing CLEAR_LINE fetched line %h", pa));
    end

    // Two write-backs of one line. The old copy of A leaves in write-back slot 1 behind a slow walk, while D,
    // evicted just before it, holds slot 0 briefly. The cleared copy of A then takes slot 0 and must still reach
    // L2 last. The access order makes D and then A the victims under true LRU and under tree pseudo-LRU alike,
    // with ways filled lowest first: D in way 0, E1 in way 1, A in way 2, E2 in way 3. A flush first empties the
    // set and the TLB, so that A's walk is not served from a translation kept from before.
    for (int variant = 0; variant < 2; variant++) begin
      int bank;
      int set;
      int writes_before;
      bank = variant * 3;
      set = 60 + variant;
      flush_and_compare("clear_line, before two write-backs of one line");
      pa = pa_of(0, set_line(bank, set, 4));
      writes_before = model.lines.exists(pa) ? model.lines[pa].writes : 0;
      u_mmu.slow_page[vpn_of(0, set_line(bank, set, 4))] = 1;
      sync();
      rop_push(bank, OP_READ, 0, va_of(0, set_line(bank, set, 5), 0));
      rop_push(bank, OP_WRITE, 2, va_of(0, set_line(bank, set, 5), 6));
      wait_idle();
      sync();
      rop_push(bank, OP_READ, 0, va_of(0, set_line(bank, set, 6), 0));
      wait_idle();
      sync();
      rop_push(bank, OP_CLEAR_LINE, 0, va_of(0, set_line(bank, set, 4), 0));
      rop_push(bank, OP_WRITE, 4, va_of(0, set_line(bank, set, 4), 3));
      wait_idle();
      sync();
      rop_push(bank, OP_READ, 0, va_of(0, set_line(bank, set, 7), 0));
      wait_idle();
      sync();
      rop_push(bank, OP_READ, 0, va_of(0, set_line(bank, set, 6), 1));
      rop_push(bank, OP_READ, 0, va_of(0, set_line(bank, set, 7), 1));
      wait_idle();

      // E3 and E4 evict D, then A
      u_l2.burst_size = 2;
      sync();
      rop_push(bank, OP_READ, 0, va_of(0, set_line(bank, set, 8), 0));
      rop_push(bank, OP_READ, 0, va_of(0, set_line(bank, set, 9), 0));
      wait_idle();
      u_l2.burst_size = 0;

      // Cleared A, then four allocations
      sync();
      rop_push(bank, OP_CLEAR_LINE, 0, va_of(0, set_line(bank, set, 4), 9));
      for (int k = 10; k <= 13; k++)
        rop_push(bank, OP_CLEAR_LINE, 0, va_of(0, set_line(bank, set, k), 0));
      wait_idle();
      wait_cycles(u_mmu.slow_latency + 300);
      if (model.lines[pa].writes - writes_before < 2)
        model.fail($sformatf("clear_line: line %h was written back %0d times, two were intended", pa,
                             model.lines[pa].writes - writes_before));
      else if (model.image_line(pa) != 0)
        model.fail($sformatf("clear_line: L2 holds %h for line %h, the cleared copy must be written last",
                             model.image_line(pa), pa));
      sync();
      rop_push(bank, OP_READ, 0, va_of(0, set_line(bank, set, 4), 3));
      wait_idle();
    end

    // Younger write-back translated first. Both write-backs of line A queue behind a slow walk on bank 0's TLB
    // port, the older in buffer 0 and the younger in buffer 1, and their lookups then follow each other. A walk of
    // A's page from bank 1 returns a set gap after the slow one. When its entry is installed between the two
    // compares, the older lookup misses and the younger one hits and is translated first. That window is one
    // cycle wide, so the gap is swept. The other lines of A's set come from surface 1 and the slow line from
    // surface 3, so nothing else walks A's page.
    flush_and_compare("clear_line, before the translation race");
    program_surface(3, 3);
    u_mmu.slow_latency = 200;
    for (int gap = 1; gap <= 10; gap++) begin
      int set;
      int a_line;
      int writes_before;
      int walks_before;
      set = gap;
      a_line = set_line(0, set, gap);
      pa = pa_of(0, a_line);
      writes_before = line_writes(pa);

      // A dirty in way 0, clean lines in ways 1 to 3
      rop_serial(0, OP_CLEAR_LINE, 0, va_of(0, a_line, 0));
      rop_serial(0, OP_WRITE, 4, va_of(0, a_line, 5));
      for (int k = 2; k <= 4; k++)
        rop_serial(0, OP_READ, 0, va_of(1, set_line(0, set, k), 0));

      // Slow walk on bank 0's port, then bank 1's walk of A's page
      walks_before = u_mmu.walk_count;
      u_mmu.slow_page[vpn_of(3, set_line(0, 40, gap))] = 1;
      u_mmu.gap_page[vpn_of(0, set_line(1, 30, gap))] = gap;
      sync();
      rop_push(3, OP_READ, 0, va_of(3, set_line(0, 40, gap), 0));
      for (int i = 0; i < 200 && u_mmu.walk_count == walks_before; i++)
        @(negedge clk);
      sync();
      rop_push(1, OP_READ, 0, va_of(0, set_line(1, 30, gap), 0));
      for (int i = 0; i < 200 && u_mmu.walk_count < walks_before + 2; i++)
        @(negedge clk);
      if (u_mmu.walk_count < walks_before + 2)
        model.fail("clear_line: the two walks of the translation race were not sent");

      // Evict A, allocate it again in way 2, point the tree at way 2 and evict A again
      rop_serial(0, OP_CLEAR_LINE, 0, va_of(1, set_line(0, set, 0), 0));
      rop_serial(0, OP_CLEAR_LINE, 0, va_of(0, a_line, 0));
      rop_serial(0, OP_READ, 0, va_of(1, set_line(0, set, 4), 0));
      rop_serial(0, OP_READ, 0, va_of(1, set_line(0, set, 2), 0));
      rop_serial(0, OP_CLEAR_LINE, 0, va_of(1, set_line(0, set, 1), 0));
      wait_idle();
      for (int i = 0; i < 400 && line_writes(pa) - writes_before < 2; i++)
        @(negedge clk);
      if (line_writes(pa) - writes_before != 2)
        model.fail($sformatf("clear_line: line %h was written back %0d times in the translation race, two were intended",
                             pa, line_writes(pa) - writes_before));
      else if (model.image_line(pa) != 0)
        model.fail($sformatf("clear_line: L2 holds %h for line %h after the translation race, the cleared copy must be written last",
                             model.image_line(pa), pa));
    end
    u_mmu.slow_latency = 300;
    u_mmu.gap_page.delete();

    // CLEAR_LINE-heavy traffic
    traffic_read = 35;
    traffic_write = 35;
    traffic_clear = 30;
    traffic_bad_op = 0;
    traffic_bad_state = 0;
    traffic_unmapped = 0;
    traffic_hot_percent = 60;
    traffic_line_span = 2048;
    traffic_surfaces = '{0, 1};
    traffic_for(3000);

    // Set conflicts. Every request goes to four sets per bank, each with a dozen lines per surface, and fills
    // return late and in bursts, so the replay queues fill up, misses wait for an MSHR, and lines are evicted
    // while requests to them wait.
    traffic_clear = 15;
    traffic_hot_percent = 100;
    traffic_gap_percent = 0;
    traffic_max_outstanding = 32;
    u_l2.fill_latency_min = 40;
    u_l2.fill_latency_max = 120;
    u_l2.burst_size = 8;
    u_l2.burst_timeout = 100;
    traffic_for(2500);
    u_l2.burst_size = 0;
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;
    flush_and_compare("clear_line");
  endtask

  // COND_UPDATE outcomes from request 'first' on
  function automatic void count_cond_updates(int first, output int kept, output int written, output int refused);
    kept = 0;
    written = 0;
    refused = 0;
    for (int i = first; i < model.requests.size(); i++)
      if (model.requests[i].op == OP_COND_UPDATE && model.requests[i].responded >= 0) begin
        if (model.requests[i].rsp_flags[FLAG_ERROR])
          refused++;
        else if (model.requests[i].rsp_flags[FLAG_KEPT])
          kept++;
        else
          written++;
      end
  endfunction

  // With ECO a the COND_UPDATEs from 'first' on must be kept, written and refused as given. A bank without it
  // refuses every one.
  task automatic check_cond_updates(int first, int kept, int written, int refused, string what);
    int seen_kept;
    int seen_written;
    int seen_refused;
    count_cond_updates(first, seen_kept, seen_written, seen_refused);
    if (!ECO_A) begin
      refused += kept + written;
      kept = 0;
      written = 0;
    end
    if (seen_kept != kept || seen_written != written || seen_refused != refused)
      model.fail($sformatf("cond_update, %s: %0d kept, %0d written and %0d refused, expected %0d, %0d and %0d",
                           what, seen_kept, seen_written, seen_refused, kept, written, refused));
  endtask

  // A tile of a line's L2 copy that holds clear (want_clear) or any other code
  function automatic int image_tile(int sid, int line, bit want_clear);
    bit [255:0] data;
    data = model.image_line(pa_of(sid, line));
    for (int t = 0; t < 64; t++)
      if ((data[4 * t +: 4] == 0) == want_clear)
        return t;
    model.fail($sformatf("bench: line %h has no tile that is %s", line, want_clear ? "clear" : "set"));
    return 0;
  endfunction

  // Conditional update
  task automatic test_cond_update();
    int first;
    int line;
    int other;
    int tile;
    int clear_tile;
    int set_tile;
    int writes_before [2];
    bit [34:0] pa [2];
    program_surface(0, 0);
    program_surface(1, 1);

    // Stored clear, compressed and reserved codes, one request at a time. The line is one whose L2 copy holds a
    // reserved code.
    line = -1;
    for (int k = 0; k < 16 && line < 0; k++) begin
      bit [255:0] data;
      data = model.image_line(pa_of(0, set_line(0, 2, k)));
      for (int t = 8; t < 64 && line < 0; t++)
        if (data[4 * t +: 4] > LAST_STATE) begin
          line = set_line(0, 2, k);
          tile = t;
        end
    end
    if (line < 0) begin
      model.fail("bench: no line of set 2 in bank 0 holds a reserved code");
      line = set_line(0, 2, 0);
      tile = 8;
    end
    first = model.requests.size();
    rop_serial(0, OP_READ, 0, va_of(0, line, 0));
    rop_serial(0, OP_WRITE, STATE_CLEAR, va_of(0, line, 5));
    rop_serial(0, OP_COND_UPDATE, 3, va_of(0, line, 5));
    rop_serial(0, OP_READ, 0, va_of(0, line, 5));
    rop_serial(0, OP_WRITE, 2, va_of(0, line, 6));
    rop_serial(0, OP_COND_UPDATE, 4, va_of(0, line, 6));
    rop_serial(0, OP_READ, 0, va_of(0, line, 6));
    rop_serial(0, OP_COND_UPDATE, 1, va_of(0, line, tile));
    rop_serial(0, OP_READ, 0, va_of(0, line, tile));
    rop_serial(0, OP_COND_UPDATE, 9, va_of(0, line, 6));
    rop_serial(0, OP_COND_UPDATE, 15, va_of(0, line, 5));
    check_cond_updates(first, 1, 2, 2, "one at a time");

    // Back to back on one line through the forwarding path, at distance 1 and, with another line between, 2.
    // Every bank runs it, because each has its own forwarding registers.
    for (int b = 0; b < 4; b++) begin
      line = set_line(b, 3, 0);
      other = set_line(b, 3, 1);
      rop_serial(b, OP_READ, 0, va_of(0, line, 0));
      rop_serial(b, OP_READ, 0, va_of(0, other, 0));
      first = model.requests.size();
      sync();
      rop_push(b, OP_WRITE, STATE_CLEAR, va_of(0, line, 1));
      rop_push(b, OP_COND_UPDATE, 3, va_of(0, line, 1));
      rop_push(b, OP_COND_UPDATE, 2, va_of(0, line, 1));
      rop_push(b, OP_WRITE, 4, va_of(0, line, 1));
      rop_push(b, OP_COND_UPDATE, 1, va_of(0, line, 1));
      rop_push(b, OP_COND_UPDATE, 2, va_of(0, line, 1));
      rop_push(b, OP_READ, 0, va_of(0, line, 1));
      rop_push(b, OP_WRITE, STATE_CLEAR, va_of(0, line, 2));
      rop_push(b, OP_READ, 0, va_of(0, other, 2));
      rop_push(b, OP_COND_UPDATE, 3, va_of(0, line, 2));
      rop_push(b, OP_WRITE, 3, va_of(0, line, 3));
      rop_push(b, OP_WRITE, 1, va_of(0, other, 3));
      rop_push(b, OP_COND_UPDATE, 1, va_of(0, line, 3));
      rop_push(b, OP_COND_UPDATE, 4, va_of(0, line, 3));
      rop_push(b, OP_CLEAR_LINE, 0, va_of(0, line, 0));
      rop_push(b, OP_COND_UPDATE, 2, va_of(0, line, 9));
      rop_push(b, OP_READ, 0, va_of(0, other, 9));
      rop_push(b, OP_COND_UPDATE, 2, va_of(0, line, 10));
      rop_push(b, OP_READ, 0, va_of(0, line, 3));
      wait_idle();
      check_cond_updates(first, 5, 4, 0, $sformatf("back to back in bank %0d", b));
    end

    // Two ports on one tile, in an order that the bank chooses
    line = set_line(1, 3, 0);
    sync();
    for (int trial = 0; trial < 8; trial++) begin
      rop_push(2, trial % 2 ? OP_WRITE : OP_COND_UPDATE, 4'(trial % 5), va_of(0, line, 12));
      rop_push(3, trial % 3 ? OP_COND_UPDATE : OP_WRITE, 4'((trial + 2) % 5), va_of(0, line, 12));
    end
    wait_idle();

    // Replayed behind a fill. A READ misses, and COND_UPDATEs of a clear and a set tile of L2's copy, a WRITE of
    // clear and a COND_UPDATE of that tile wait behind it.
    for (int b = 0; b < 4; b++) begin
      line = set_line(b, 4, 6);
      clear_tile = image_tile(0, line, 1);
      set_tile = image_tile(0, line, 0);
      first = model.requests.size();
      sync();
      rop_push(b, OP_READ, 0, va_of(0, line, 0), 0, EXPECT_CLEAR, EXPECT_SET);
      rop_push(b, OP_COND_UPDATE, 3, va_of(0, line, clear_tile), 0, EXPECT_MODEL, EXPECT_SET);
      rop_push(b, OP_COND_UPDATE, 2, va_of(0, line, set_tile), b, EXPECT_MODEL, EXPECT_SET);
      rop_push(b, OP_WRITE, STATE_CLEAR, va_of(0, line, 40), 0, EXPECT_CLEAR, EXPECT_SET);
      rop_push(b, OP_COND_UPDATE, 4, va_of(0, line, 40), 0, EXPECT_MODEL, EXPECT_SET);
      rop_push(b, OP_READ, 0, va_of(0, line, set_tile));
      wait_idle();
      check_cond_updates(first, 2, 1, 0, "behind a fill");

      // Its own miss, and one behind a missing CLEAR_LINE
      line = set_line(b, 5, 6);
      clear_tile = image_tile(0, line, 1);
      set_tile = image_tile(0, line, 0);
      first = model.requests.size();
      sync();
      rop_push(b, OP_COND_UPDATE, 1, va_of(0, line, set_tile), 0, EXPECT_MODEL, EXPECT_SET);
      rop_push(b, OP_COND_UPDATE, 1, va_of(0, line, clear_tile), 0, EXPECT_MODEL, EXPECT_SET);
      line = set_line(b, 6, 6);
      rop_push((b + 1) % 4, OP_CLEAR_LINE, 0, va_of(0, line, 0), 0, EXPECT_CLEAR, EXPECT_SET);
      rop_push((b + 1) % 4, OP_COND_UPDATE, 2, va_of(0, line, 7), 0, EXPECT_MODEL, EXPECT_SET);
      wait_idle();
      check_cond_updates(first, 2, 1, 0, "on a miss");
    end

    // A kept tile leaves its line clean, a written one makes it dirty
    flush_and_compare("cond_update, before the dirty check");
    for (int j = 0; j < 2; j++) begin
      bit [3:0] stored;
      line = set_line(j + 2, 8, 2);
      pa[j] = pa_of(0, line);
      writes_before[j] = line_writes(pa[j]);
      tile = image_tile(0, line, j == 0);
      stored = model.image_line(pa[j])[4 * tile +: 4];
      rop_serial(j + 2, OP_READ, 0, va_of(0, line, 0));
      rop_serial(j + 2, OP_COND_UPDATE, stored == 1 ? 4'd2 : 4'd1, va_of(0, line, tile));
    end
    flush_and_compare("cond_update, dirty check");
    if (line_writes(pa[0]) != writes_before[0])
      model.fail("cond_update: a line whose only update was kept was written back");
    if (line_writes(pa[1]) != writes_before[1] + (ECO_A ? 1 : 0))
      model.fail($sformatf("cond_update: a line with %s update was written back %0d times",
                           ECO_A ? "a written" : "a refused", line_writes(pa[1]) - writes_before[1]));

    // Warm lines shared by every port
    traffic_read = 30;
    traffic_write = 35;
    traffic_clear = 5;
    traffic_cond = 30;
    traffic_bad_op = 0;
    traffic_bad_state = 0;
    traffic_unmapped = 0;
    traffic_hot_percent = 0;
    traffic_line_span = 64;
    traffic_gap_percent = 10;
    traffic_gap_max = 2;
    traffic_surfaces = '{0};
    traffic_for(3000);
    traffic_line_span = 2048;
    traffic_hot_percent = 60;
    traffic_surfaces = '{0, 1};
    traffic_for(2000);
    flush_and_compare("cond_update");

    // Every tile kept and read right behind its COND_UPDATE, in every bank
    for (int b = 0; b < 4; b++) begin
      line = set_line(b, 3, 0);
      rop_serial(b, OP_CLEAR_LINE, 0, va_of(0, line, 0));
      first = model.requests.size();
      sync();
      for (int t = 0; t < 64; t++) begin
        rop_push(b, OP_COND_UPDATE, 4'(1 + t % 4), va_of(0, line, t));
        rop_push(b, OP_READ, 0, va_of(0, line, t));
      end
      wait_idle();
      check_cond_updates(first, 64, 0, 0, $sformatf("every tile in bank %0d", b));
    end
  endtask

  // Errors
  task automatic test_errors();
    int fills_before;
    int walks_before;
    int faults_before;
    bit [31:0] status;
    bit [34:0] pa;
    program_surface(0, 0);
    program_surface(2, 2);
    program_surface(1, 1);
    reg_write(surface_reg(1, SURF_EN), 0);

    // No enabled surface
    fills_before = u_l2.fill_requests;
    walks_before = u_mmu.walk_count;
    sync();
    for (int p = 0; p < 4; p++) begin
      rop_push(p, OP_READ, 0, {SURFACE_BASE[0] - 34'd1, 6'(p), 8'h0});
      rop_push(p, OP_WRITE, 2, {SURFACE_BASE[2] + 34'(SURFACE_SIZE[2]), 6'(p), 8'h0});
      rop_push(p, OP_CLEAR_LINE, 0, {SURFACE_BASE[1] + 34'(p * 5), 6'(p), 8'h0});
      rop_push(p, OP_WRITE, 1, {UNMAPPED + 34'(p), 14'h0});
      rop_push(p, OP_READ, 0, {34'h0, 14'(p)});
    end
    wait_idle();
    if (u_l2.fill_requests != fills_before || u_mmu.walk_count != walks_before)
      model.fail("errors: requests with no surface reached memory or the MMU");

    // Range edges and overlap
    sync();
    rop_push(0, OP_READ, 0, {SURFACE_BASE[0], 14'h0});
    rop_push(1, OP_READ, 0, {SURFACE_BASE[0] + 34'(SURFACE_SIZE[0]) - 34'd1, 14'h100});
    rop_push(2, OP_READ, 0, {SURFACE_BASE[2] + 34'(SURFACE_SIZE[2]) - 34'd1, 14'h200});
    rop_push(3, OP_WRITE, 3, {SURFACE_BASE[0] + 34'h900, 14'h300});
    wait_idle();
    reg_write(surface_reg(0, SURF_EN), 0);
    sync();
    rop_push(3, OP_READ, 0, {SURFACE_BASE[0] + 34'h900, 14'h300});
    rop_push(2, OP_READ, 0, {SURFACE_BASE[0], 14'h0});
    wait_idle();
    reg_write(surface_reg(0, SURF_EN), 1);
    sync();
    rop_push(3, OP_READ, 0, {SURFACE_BASE[0] + 34'h900, 14'h300});
    wait_idle();

    // Reserved ops and states
    sync();
    for (int b = 0; b < 4; b++)
      rop_push(b, OP_WRITE, 2, va_of(0, set_line(b, 11, 0), 9));
    wait_idle();
    fills_before = u_l2.fill_requests;
    sync();
    for (int op = int'(OP_COND_UPDATE); op < 16; op++) begin
      // ECO a serves COND_UPDATE, so only a reserved state refuses it there
      bit served;
      served = served_op(4'(op));
      rop_push(op % 4, 4'(op), served ? 4'(5 + op) : 4'(op % 5), va_of(0, set_line(op % 4, 11, 0), 9));
      rop_push((op + 1) % 4, 4'(op), served ? 4'd15 : 4'd1, va_of(0, set_line(op % 4, 12, 0), 9));
    end
    for (int state = 5; state < 16; state++) begin
      rop_push(state % 4, OP_WRITE, 4'(state), va_of(0, set_line(state % 4, 11, 0), 9));
      rop_push((state + 2) % 4, OP_WRITE, 4'(state), va_of(0, set_line(state % 4, 13, 0), 9));
    end
    wait_idle();
    if (u_l2.fill_requests != fills_before)
      model.fail("errors: a reserved op or state fetched a line");
    sync();
    for (int b = 0; b < 4; b++) begin
      rop_push(b, OP_READ, 0, va_of(0, set_line(b, 11, 0), 9), 0, EXPECT_CLEAR, EXPECT_CLEAR);
      rop_push(b, OP_READ, 0, va_of(0, set_line(b, 12, 0), 9), 0, EXPECT_CLEAR, EXPECT_SET);
      rop_push(b, OP_READ, 0, va_of(0, set_line(b, 13, 0), 9), 0, EXPECT_CLEAR, EXPECT_SET);
    end
    wait_idle();

    // Fill translation fault
    model.fault_page[vpn_of(0, 'hC00)] = 1;
    faults_before = u_mmu.fault_count;
    sync();
    for (int p = 0; p < 4; p++) begin
      rop_push(p, p % 2 == 1 ? OP_WRITE : OP_READ, any_state(), va_of(0, 'hC00, p), 0, EXPECT_SET);
      rop_push(p, OP_READ, 0, va_of(0, 'hC00 + p, 7), 0, EXPECT_SET);
      rop_push(p, OP_WRITE, 3, va_of(0, 'hC00, p + 8), 2, EXPECT_SET);
    end
    wait_idle();
    if (u_mmu.fault_count == faults_before)
      model.fail("errors: the MMU returned no faulting PTE");

    // Faulted page walked again
    model.fault_page[vpn_of(0, 'hC00)] = 0;
    walks_before = u_mmu.walk_count;
    sync();
    rop_push(3, OP_READ, 0, va_of(0, 'hC00, 5), 0, EXPECT_CLEAR, EXPECT_SET);
    wait_idle();
    if (u_mmu.walk_count == walks_before)
      model.fail("errors: no new walk for a page that faulted before");

    // Fault beside a fill. A miss on a faulting page and a miss on a mapped page of bank 0 are sent at offsets
    // that move the fault across the cycles in which the other line's fill installs. Only the faulting line's
    // requests may see the error flag.
    model.fault_page[vpn_of(0, 'hF00)] = 1;
    u_mmu.latency_min = 8;
    u_mmu.latency_max = 8;
    u_mmu.ready_percent = 100;
    u_l2.fill_latency_min = 20;
    u_l2.fill_latency_max = 20;
    sync();
    rop_push(1, OP_READ, 0, va_of(0, 'hF81, 0));
    rop_push(1, OP_READ, 0, va_of(0, 'hD81, 0));
    wait_idle();
    for (int offset = -24; offset < 40; offset++) begin
      int line;
      line = offset < 8 ? 'hF80 + 4 * (offset + 24) : 'hD80 + 4 * (offset - 8);
      sync();
      rop_push(0, OP_READ, 0, va_of(0, 'hF00 + 4 * ((offset + 24) % 32), 1), offset > 0 ? 0 : -offset);
      rop_push(1, offset % 2 == 0 ? OP_READ : OP_WRITE, any_state(), va_of(0, line, 2), offset > 0 ? offset : 0,
               EXPECT_CLEAR);
      wait_idle();
    end
    model.fault_page[vpn_of(0, 'hF00)] = 0;
    u_mmu.latency_min = 4;
    u_mmu.latency_max = 30;
    u_mmu.ready_percent = 85;
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;

    // Fault on MSHR 0 while a request waits for a free MSHR
    // Four misses hold every MSHR of bank 0, the first on a faulting page whose walk is slow. Five more requests
    // join the other three, so that a fifth line waits for a free MSHR in replay entry 9. The fault answers only
    // the requests of its own line, and the fifth line is then fetched as usual.
    model.fault_page[vpn_of(0, 'hE00)] = 1;
    u_mmu.slow_page[vpn_of(0, 'hE00)] = 1;
    u_mmu.slow_latency = 80;
    u_l2.fill_latency_min = 150;
    u_l2.fill_latency_max = 200;
    faults_before = u_mmu.fault_count;
    sync();
    rop_push(0, OP_READ, 0, va_of(0, 'hE00, 1));
    for (int k = 1; k <= 3; k++)
      rop_push(0, OP_WRITE, 4'(k), va_of(0, 'hE80 + 4 * k, 2));
    for (int k = 0; k < 5; k++)
      rop_push(0, k % 2 ? OP_READ : OP_WRITE, 4'(k % 5), va_of(0, 'hE84 + 4 * (k % 3), 4 + k));
    rop_push(0, OP_WRITE, 2, va_of(0, 'hEA0, 3));
    rop_push(0, OP_READ, 0, va_of(0, 'hEA0, 3), 4);
    wait_idle();
    if (u_mmu.fault_count == faults_before)
      model.fail("errors: the slow walk returned no faulting PTE");
    model.fault_page[vpn_of(0, 'hE00)] = 0;
    u_mmu.slow_page.delete(vpn_of(0, 'hE00));
    u_mmu.slow_latency = 300;
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;

    // Write-back translation fault
    reg_check(REG_STATUS, 0, "before the write-back fault");
    model.fault_page[vpn_of(0, 'hC80)] = 1;
    sync();
    rop_push(0, OP_CLEAR_LINE, 0, va_of(0, 'hC80, 0), 0, EXPECT_CLEAR, EXPECT_SET);
    rop_push(0, OP_WRITE, 4, va_of(0, 'hC80, 3), 0, EXPECT_CLEAR);
    wait_idle();
    sync();
    for (int k = 1; k <= 5; k++)
      rop_push(0, OP_READ, 0, va_of(0, 'hC80 + k * 256, 0));
    wait_idle();
    wait_cycles(300);
    reg_check(REG_STATUS, STATUS_WB_FAULT, "after a faulting write-back");
    reg_write(REG_STATUS, 0);
    reg_check(REG_STATUS, STATUS_WB_FAULT, "after writing 0");
    reg_write(REG_STATUS, STATUS_WB_FAULT);
    reg_check(REG_STATUS, 0, "after clearing WB_FAULT");
    pa = pa_of(0, 'hC80);
    model.line_losing(pa);
    model.line_lost(pa);
    sync();
    rop_push(1, OP_READ, 0, va_of(0, 'hC80, 3), 0, EXPECT_SET);
    wait_idle();

    // Write-back fault in a flush
    model.fault_page[vpn_of(0, 'hD00)] = 1;
    sync();
    rop_push(2, OP_CLEAR_LINE, 0, va_of(0, 'hD02, 0), 0, EXPECT_CLEAR, EXPECT_SET);
    wait_idle();
    model.line_losing(pa_of(0, 'hD02));
    flush();
    reg_check(REG_STATUS, STATUS_WB_FAULT, "after a flush with a faulting write-back");
    reg_write(REG_STATUS, STATUS_WB_FAULT);
    model.line_lost(pa_of(0, 'hD02));

    // Error-heavy traffic
    traffic_read = 30;
    traffic_write = 30;
    traffic_clear = 10;
    traffic_bad_op = 10;
    traffic_bad_state = 10;
    traffic_unmapped = 10;
    traffic_hot_percent = 30;
    traffic_line_span = 4096;
    traffic_surfaces = '{0, 2};
    traffic_for(4500);
    flush_and_compare("errors");
  endtask

  // Flush
  task automatic test_flush();
    int walks_before;
    bit [33:0] base;
    bit [42:0] cbase;
    program_surface(0, 0);
    program_surface(1, 1);
    u_l2.fill_latency_min = 40;
    u_l2.fill_latency_max = 120;
    traffic_surfaces = '{0, 1};
    traffic_line_span = 2048;
    traffic_start();
    for (int i = 0; i < 5000 && u_l2.outstanding_fills() < 3; i++)
      @(negedge clk);
    wait_cycles(200);
    for (int i = 0; i < 5000 && u_l2.outstanding_fills() < 3; i++)
      @(negedge clk);
    if (u_l2.outstanding_fills() < 3)
      model.fail("flush: no misses outstanding when the flush began");

    // New requests stop at the flush write, and offered ones wait at the closed ports
    traffic_run = 0;
    flush();
    $display("flush under traffic: %0d write-backs, %0d lines compared", flush_writes, flush_lines);
    wait_idle();

    // Second and third flush
    flush();
    flush_expect_clean("flush");

    // Dirty sets beside clean fills. Each bank fills a quarter of its sets with four dirty lines and then the
    // sets 32 away with four clean ones, so a fill that touches the dirty or LRU state of another set loses a
    // write-back in the flush, or sends a clean line. Every WRITE changes its tile, so a lost write-back shows.
    for (int phase = 0; phase < 2; phase++) begin
      sync();
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 16; s++)
          for (int k = 0; k < 4; k++) begin
            int line;
            int tile;
            bit [255:0] data;
            line = set_line(b, (b * 16 + s + phase * 32) % 64, k + 4);
            tile = random.range(0, 63);
            data = model.image_line(pa_of(0, line));
            rop_push((b + k) % 4, phase == 0 ? OP_WRITE : OP_READ, 4'((data[4 * tile +: 4] + 1) % 5),
                     va_of(0, line, tile));
          end
      wait_idle();
    end
    flush_and_compare("dirty sets beside clean fills");
    if (flush_writes != 256)
      model.fail($sformatf("flush: %0d write-backs of 256 dirty lines", flush_writes));

    // Translations gone
    walks_before = u_mmu.walk_count;
    sync();
    rop_push(0, OP_READ, 0, va_of(0, 3, 0), 0, EXPECT_CLEAR, EXPECT_SET);
    wait_idle();
    if (u_mmu.walk_count == walks_before)
      model.fail("flush: a page translated before the flush was not walked again");

    // Surface rewritten behind a flush
    model.retire_surface(1);
    base = SURFACE_BASE[1];
    cbase = SURFACE_CBASE[1] + 43'h0001_0000;
    reg_write(surface_reg(1, SURF_EN), 0);
    reg_write(surface_reg(1, SURF_CBASE_LO), cbase[31:0]);
    reg_write(surface_reg(1, SURF_CBASE_HI), {21'h0, cbase[42:32]});
    reg_write(surface_reg(1, SURF_BASE_LO), base[31:0] + 32'h10);
    reg_write(surface_reg(1, SURF_EN), 1);
    reg_write(surface_reg(0, SURF_BASE_LO), 32'h0000_0777);
    reg_check(REG_STATUS, STATUS_IGNORED, "after a write to an enabled surface");
    reg_write(REG_STATUS, STATUS_IGNORED);
    traffic_surfaces = '{1, 0};
    traffic_line_span = 256;
    traffic_start();
    wait_cycles(1500);
    traffic_run = 0;
    flush();
    traffic_for(2000);
    flush_and_compare("flush");
  endtask

  // Registers
  task automatic test_registers();
    bit [15:0] unmapped [$];
    bit [31:0] data;
    check_all_registers("after reset");

    unmapped = '{16'h0008, 16'h000C, 16'h0040, 16'h00FC, 16'h0118, 16'h011C, 16'h0138, 16'h01FC,
                 16'h0200, 16'h0204, 16'h0400, 16'h1000, 16'h8000, 16'hFFFC, 16'h0001, 16'h0006,
                 16'h0101, 16'h0102, 16'h0107, 16'h0123, 16'h01E5};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i], 0, "unmapped, after a write");
    end

    // Field widths and aliasing
    for (int i = 0; i < 8; i++)
      for (int f = 1; f <= 5; f++)
        reg_write(surface_reg(i, 16'(4 * f)), i == 7 ? 32'hFFFF_FFFF : 32'(random.next()));
    check_all_registers("after field writes");

    // Writes to an enabled entry
    reg_write(surface_reg(3, SURF_EN), 1);
    reg_check(REG_STATUS, 0, "after enabling an entry");
    reg_write(surface_reg(3, SURF_EN), 1);
    reg_check(REG_STATUS, 0, "after rewriting EN of an enabled entry");
    for (int f = 1; f <= 5; f++) begin
      reg_write(surface_reg(3, 16'(4 * f)), 32'hDEAD_BEEF);
      reg_check(REG_STATUS, STATUS_IGNORED, "after a write to an enabled entry");
    end
    check_entry(3, "after ignored writes");

    // Sticky bits
    reg_write(REG_STATUS, 0);
    reg_check(REG_STATUS, STATUS_IGNORED, "after writing 0");
    reg_write(REG_STATUS, STATUS_BUSY | STATUS_WB_FAULT);
    reg_check(REG_STATUS, STATUS_IGNORED, "after writing the other bits");
    reg_write(REG_STATUS, STATUS_IGNORED);
    reg_check(REG_STATUS, 0, "after clearing");
    reg_write(surface_reg(3, SURF_EN), 0);
    reg_write(surface_reg(3, SURF_SIZE), 32'h0000_0123);
    reg_check(REG_STATUS, 0, "after a write to a disabled entry");
    check_entry(3, "after disabling");

    // CTRL and an empty flush
    flush_expect_clean("registers");
    reg_check(REG_CTRL, 0, "after a flush");

    // Register access under traffic
    for (int i = 0; i < 8; i++)
      reg_write(surface_reg(i, SURF_EN), 0);
    program_surface(0, 0);
    program_surface(5, 3);
    traffic_surfaces = '{0, 5};
    traffic_start();
    for (int i = 0; i < 6; i++) begin
      reg_read(surface_reg(0, SURF_BASE_LO), data);
      if (data != SURFACE_BASE[0][31:0])
        model.fail($sformatf("SURF_BASE_LO(0) reads %h under traffic", data));
      reg_write(surface_reg(0, SURF_SIZE), 32'h0000_0010);
      reg_check(REG_STATUS, STATUS_IGNORED, "after a write to an enabled surface under traffic");
      reg_write(REG_STATUS, STATUS_IGNORED);
    end
    traffic_stop();
    flush_and_compare("registers");
    check_all_registers("at the end");
  endtask

  // Core reset alone
  task automatic test_core_reset();
    bit [31:0] data;
    longint released;
    longint first_ready;
    int held;
    int fills_before;
    int writes_before;
    int walks_before;
    program_surface(0, 0);
    program_surface(1, 1);
    u_l2.fill_latency_min = 80;
    u_l2.fill_latency_max = 150;
    u_l2.credit_latency_min = 40;
    u_l2.credit_latency_max = 90;
    u_mmu.latency_min = 60;
    u_mmu.latency_max = 120;
    traffic_surfaces = '{0, 1};
    traffic_line_span = 4096;
    traffic_hot_percent = 20;
    traffic_start();
    for (int i = 0; i < 8000; i++) begin
      @(negedge clk);
      if (u_l2.outstanding_fills() >= 2 && u_mmu.outstanding_walks() >= 1 && u_l2.withheld_credits() >= 3)
        break;
    end
    if (!(u_l2.outstanding_fills() >= 2 && u_mmu.outstanding_walks() >= 1 && u_l2.withheld_credits() >= 3))
      model.fail("core_reset: fills, walks and credits were not all outstanding");
    $display("core reset with %0d fills, %0d walks and %0d credits outstanding",
             u_l2.outstanding_fills(), u_mmu.outstanding_walks(), u_l2.withheld_credits());
    traffic_run = 0;

    // Requests offered during the reset wait for the first ready cycle
    @(negedge clk);
    rst_n = 0;
    fills_before = u_l2.fill_requests;
    writes_before = u_l2.write_requests;
    walks_before = u_mmu.walk_count;
    rop_drop_all();
    wait_cycles(7);
    model.core_reset();
    held = 0;
    for (int p = 0; p < 4; p++)
      if (rop_req_valid[p])
        held++;
    rop_push(0, OP_READ, 0, va_of(0, 0, 0), 0, EXPECT_SET);
    rop_push(1, OP_WRITE, 1, {SURFACE_BASE[0], 14'h0}, 0, EXPECT_SET);
    rop_push(2, OP_CLEAR_LINE, 0, {SURFACE_BASE[1], 14'h0}, 0, EXPECT_SET);
    fork
      begin
        wait_cycles(20);
        reg_write(surface_reg(4, SURF_SIZE), 32'h0000_0155);
      end
      begin
        wait_cycles(80);
        rst_n = 1;
        released = cycle;
        first_ready = -1;
        for (int i = 0; i < 100 && first_ready < 0; i++) begin
          @(negedge clk);
          if (rop_req_ready[0]) begin
            first_ready = cycle;
            if (!rop_req_valid[0])
              model.fail("core_reset: no request was waiting at port 0 when it became ready");
          end
        end
      end
    join
    wait_idle();
    if (first_ready < 0 || first_ready > released + 9)
      model.fail($sformatf("core_reset: port 0 ready at cycle %0d, reset released at %0d", first_ready, released));
    $display("core reset released at %0d, port 0 ready at %0d, %0d requests were held over it",
             released, first_ready, held);

    // Registers back at reset values
    check_all_registers("after the core reset");

    // No memory traffic before a miss
    if (u_l2.fill_requests != fills_before || u_l2.write_requests != writes_before || u_mmu.walk_count != walks_before)
      model.fail("core_reset: requests to L2 or the MMU after the reset before any miss");

    // Restart on the L2 image
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;
    u_l2.credit_latency_min = 1;
    u_l2.credit_latency_max = 12;
    u_mmu.latency_min = 4;
    u_mmu.latency_max = 30;
    program_surface(0, 0);
    program_surface(1, 1);
    traffic_line_span = 1024;
    traffic_hot_percent = 50;
    traffic_for(3000);
    reg_read(REG_STATUS, data);
    flush_and_compare("core_reset");
  endtask

  // Register reset alone
  task automatic test_reg_reset();
    bit [31:0] data;
    bit done;
    bit [31:0] size;
    program_surface(0, 0);
    program_surface(1, 1);
    traffic_surfaces = '{0, 1};
    traffic_start();
    wait_cycles(500);

    // Reset before the acknowledge
    fork
      u_csr.access(1, surface_reg(6, SURF_SIZE), 32'h0000_1234, data, done);
      begin
        repeat (2) @(negedge reg_clk);
        reg_rst_n = 0;
        repeat (8) @(negedge reg_clk);
        reg_rst_n = 1;
      end
    join
    if (done)
      model.fail("reg_reset: the access cut by the reset completed");
    reg_read(surface_reg(0, SURF_BASE_LO), data);
    if (data != SURFACE_BASE[0][31:0])
      model.fail($sformatf("reg_reset: SURF_BASE_LO(0) reads %h in the first access after the reset", data));
    reg_read(surface_reg(6, SURF_SIZE), size);
    if (size != 0 && size != 32'h1234)
      model.fail($sformatf("reg_reset: SURF_SIZE(6) reads %h after its write was cut short", size));
    void'(model.register_write(surface_reg(6, SURF_SIZE), size));

    // Reset with the acknowledge high
    fork
      u_csr.access(0, surface_reg(1, SURF_CBASE_HI), 0, data, done);
      begin
        for (int i = 0; i < 100 && !csr_ack; i++)
          @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 0;
        repeat (8) @(negedge reg_clk);
        reg_rst_n = 1;
      end
    join
    reg_write(surface_reg(6, SURF_SIZE), 32'h0000_0042);
    reg_check(surface_reg(6, SURF_SIZE), 32'h0000_0042, "after the second register reset");

    // Reset between accesses
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (8) @(negedge reg_clk);
    reg_rst_n = 1;
    reg_check(REG_STATUS, 0, "after a register reset between accesses");
    wait_cycles(2000);
    traffic_stop();
    check_all_registers("after the register resets");
    flush_and_compare("reg_reset");
  endtask

  // Register access around a minimum core reset. The reset falls at every clk cycle offset from the request to some
  // cycles after the acknowledge, under a write of SURF_SIZE(0), a write of CTRL.FLUSH or a read of SURF_SIZE(0)
  // with a known value in turn. The requester holds csr_req for 0 to 8 cycles after it sees the acknowledge, and
  // in every other trial drives a write of SURF_EN(7) from then on. An access whose acknowledge was seen by edge 4
  // after the fall is complete: a write is not repeated, so the reset leaves its register cleared, and a read
  // returns what it read. Any other access is performed once after the reset, on the reset values.
  localparam int MIN_CORE_RESET = 16;

  // Closings of port 0 while rst_n is high. With no traffic offered only a flush closes it.
  int   port_closings = 0;
  logic port_ready_before = 0;

  always @(posedge clk) begin
    if (rst_n && port_ready_before && !rop_req_ready[0])
      port_closings++;
    port_ready_before <= rop_req_ready[0];
  end

  task automatic csr_reset_trial(int kind, int offset, int hold, bit change);
    bit        write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [31:0] known;
    bit [31:0] rdata;
    bit [31:0] status;
    longint    acked;
    longint    fall;
    bit        complete;
    bit        done;
    int        closings;
    int        polls;
    string     what;
    known = 32'h0000_0100 + 32'(offset);
    write = kind != 2;
    addr = kind == 1 ? REG_CTRL : surface_reg(0, SURF_SIZE);
    wdata = kind == 1 ? 32'h1 : known;
    if (kind == 2)
      reg_write(addr, known);

    fork
      u_csr.access_held(write, addr, wdata, hold, change, rdata, acked, done);
      begin
        wait (csr_req === 1'b1);
        repeat (offset + 1) @(negedge clk);
        // A fall on a reg_clk edge would leave that edge on neither side
        if (on_reg_edge())
          @(negedge clk);
        rst_n = 0;
        fall = reg_cycle;
        repeat (MIN_CORE_RESET) @(negedge clk);
        rst_n = 1;
        closings = port_closings;
      end
    join
    model.core_reset();

    complete = acked >= 0 && acked <= fall + 4;
    case (kind)
      0: what = "SURF_SIZE(0) write";
      1: what = "CTRL.FLUSH write";
      default: what = "SURF_SIZE(0) read";
    endcase
    what = $sformatf("(%s, core reset %0d cycles after the request", what, offset);
    if (acked < 0)
      what = {what, ", no acknowledge"};
    else if (acked <= fall)
      what = {what, ", acknowledged before it"};
    else
      what = $sformatf("%s, acknowledge seen at edge %0d", what, acked - fall);
    what = $sformatf("%s, held %0d cycles", what, hold);
    if (change)
      what = {what, ", lines changed"};
    what = {what, ")"};
    if (!done)
      model.fail($sformatf("register access not completed %s", what));
    case (kind)
      0: begin
        if (!complete)
          void'(model.register_write(addr, wdata));
        reg_check(addr, complete ? 0 : wdata, what);
      end
      1: begin
        polls = 0;
        do begin
          reg_read(REG_STATUS, status);
          polls++;
        end while (status[0] && polls < 40);
        if (status[0])
          model.fail($sformatf("FLUSH_BUSY never cleared %s", what));
      end
      default: begin
        if (rdata != (complete ? known : 0))
          model.fail($sformatf("read returned %h, expected %h %s", rdata, complete ? known : 0, what));
        reg_check(addr, 0, what);
      end
    endcase
    if (change)
      reg_check(surface_reg(7, SURF_EN), 0, what);
    reg_check(REG_STATUS, 0, what);
    if (port_closings - closings != int'(kind == 1 && !complete))
      model.fail($sformatf("%0d flushes after the reset %s", port_closings - closings, what));
  endtask

  task automatic test_csr_at_core_reset();
    bit [31:0] unused;
    longint acked;
    longint requested;
    int latency;
    int last;
    bit done;

    // Acknowledge latency in clk cycles, without a reset
    fork
      u_csr.access_held(1, surface_reg(0, SURF_SIZE), 32'h0000_0001, 0, 0, unused, acked, done);
      begin
        wait (csr_req === 1'b1);
        requested = cycle;
        wait (csr_ack === 1'b1);
        latency = int'(cycle - requested);
      end
    join
    void'(model.register_write(surface_reg(0, SURF_SIZE), 32'h0000_0001));

    last = latency + 50;
    for (int offset = 0; offset <= last; offset++)
      csr_reset_trial(offset % 3, offset, random.range(0, 8), (offset / 3) % 2 == 1);
    $display("register access at a core reset: %0d offsets, acknowledge after %0d cycles", last + 1, latency);
    wait_ready();
  endtask

  // Register access raised around a minimum core reset. csr_req rises at every clk offset from 10 cycles before
  // the fall of rst_n to its release, and the fall steps through ten phases of reg_clk, so that each offset meets
  // several of them. Both land at random points of the clk cycle, clear of the rising edges of both clocks. The
  // access is a write of SURF_SIZE(0) in two trials of three and a read of a known value in the third. The
  // requester holds csr_req for 0 to 4 cycles after it sees the acknowledge, and in every other trial drives a
  // write of SURF_EN(7) meanwhile. A second performance of the same write leaves nothing to see at the ports, so
  // each trial checks the result of the access, and the handshake check above holds its order.
  localparam int CSR_RESET_OFFSETS = 27;
  localparam int CSR_RESET_PHASES = 10;
  localparam int CSR_RESET_PASSES = 4;
  localparam real EDGE_CLEARANCE_NS = 0.03;

  realtime clk_rise_time = 0;
  realtime reg_rise_time = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge reg_clk)
    reg_rise_time = $realtime;

  function automatic real edge_distance(real t, real rise, real period);
    real phase;
    phase = t - rise;
    phase = phase - period * $floor(phase / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  function automatic bit clear_of_edges(real t);
    return edge_distance(t, clk_rise_time, clk_period_ns) >= EDGE_CLEARANCE_NS
           && edge_distance(t, reg_rise_time, REG_PERIOD_NS) >= EDGE_CLEARANCE_NS;
  endfunction

  function automatic real unit_fraction();
    return real'(random.range(1, 999)) / 1000.0;
  endfunction

  task automatic csr_short_reset_trial(int offset, int phase, int hold, bit read, bit change);
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [31:0] known;
    bit [31:0] rdata;
    bit [31:0] expected;
    real       start;
    real       first_reg_edge;
    real       fall;
    real       raise;
    real       release_time;
    longint    fall_edge;
    longint    acked;
    bit        complete;
    bit        done;
    string     what;
    int        errors_before;
    errors_before = model.errors;
    addr = surface_reg(0, SURF_SIZE);
    known = 32'h0000_0200 + 32'(offset + 10);
    wdata = 32'h0000_0300 + 32'(offset + 10);
    if (read)
      reg_write(addr, known);

    // Fall in its reg_clk phase, after enough clk cycles for the earliest request
    @(negedge clk);
    start = $realtime + 12.0 * clk_period_ns;
    first_reg_edge = reg_rise_time + REG_PERIOD_NS * $ceil((start - reg_rise_time) / REG_PERIOD_NS);
    do
      fall = first_reg_edge + REG_PERIOD_NS * (real'(phase) + unit_fraction()) / real'(CSR_RESET_PHASES);
    while (!clear_of_edges(fall) || !clear_of_edges(fall + MIN_CORE_RESET * clk_period_ns));
    do
      raise = fall + (real'(offset) + unit_fraction() - 0.5) * clk_period_ns;
    while (!clear_of_edges(raise));
    release_time = fall + MIN_CORE_RESET * clk_period_ns;

    fork
      begin
        #(fall - $realtime);
        rst_n = 0;
        fall_edge = reg_cycle;
        #(release_time - $realtime);
        rst_n = 1;
      end
      begin
        #(raise - $realtime);
        u_csr.access_held(!read, addr, wdata, hold, change, rdata, acked, done, 1);
      end
    join
    model.core_reset();

    complete = acked >= 0 && acked <= fall_edge + 4;
    what = read ? "(read" : "(write";
    what = $sformatf("%s of SURF_SIZE(0) raised %.2f clk cycles from the fall of rst_n, %.2f ns after a reg_clk edge",
                     what, (raise - fall) / clk_period_ns,
                     fall - first_reg_edge - REG_PERIOD_NS * $floor((fall - first_reg_edge) / REG_PERIOD_NS));
    if (acked >= 0)
      what = $sformatf("%s, acknowledge seen at edge %0d", what, acked - fall_edge);
    what = $sformatf("%s, held %0d cycles", what, hold);
    if (change)
      what = {what, ", lines changed"};
    what = {what, ")"};
    if (!done)
      model.fail($sformatf("register access not completed %s", what));

    // A complete write was undone by the reset, any other took effect after it
    if (read) begin
      if (rdata != (complete ? known : 0))
        model.fail($sformatf("read returned %h, expected %h %s", rdata, complete ? known : 0, what));
      expected = 0;
    end else begin
      expected = complete ? 0 : wdata;
    end
    reg_check(addr, expected, what);
    if (change)
      reg_check(surface_reg(7, SURF_EN), 0, what);
    void'(model.register_write(addr, expected));
    if (model.errors != errors_before)
      $display("  in the trial %s", what);
  endtask

  task automatic test_csr_min_core_reset();
    int trial;
    trial = 0;
    for (int pass = 0; pass < CSR_RESET_PASSES; pass++)
      for (int i = 0; i < CSR_RESET_OFFSETS; i++) begin
        csr_short_reset_trial(i - 10, trial % CSR_RESET_PHASES, random.range(0, 4), trial % 3 == 2, trial % 2 == 1);
        trial++;
      end
    $display("register access at a minimum core reset: %0d trials", trial);
    wait_ready();
  endtask

  // Two second-level TLB misses to one set. Pages A and B of surface 3 have equal vpn[6:0], and READs of a line in
  // each, from ports 0 and 1 to banks 0 and 1, miss both levels, so that both walks are outstanding together. The
  // MMU answers each 30 cycles after it takes it, or the second in the cycle after the first. Forty pages, each in a
  // set of its own, then push A and B out of the first level, and new lines of A and B must be translated without
  // a walk.
  task automatic test_tlb_set_walks();
    program_surface(3, 3);
    u_mmu.latency_min = 30;
    u_mmu.latency_max = 30;
    u_mmu.ready_percent = 100;
    for (int variant = 0; variant < 2; variant++) begin
      int page;
      int line_a;
      int line_b;
      int walks_before;
      int walks_a;
      int walks_b;
      bit both;
      bit [35:0] vpn_a;
      bit [35:0] vpn_b;
      int newest;
      int again;
      int id;
      flush_and_compare($sformatf("TLB set walks, case %0d", variant));
      page = variant == 0 ? 16 : 300;
      line_a = page * 128 + 4;
      line_b = (page + 128) * 128 + 9;
      vpn_a = vpn_of(3, line_a);
      vpn_b = vpn_of(3, line_b);
      if (vpn_b != vpn_a + 128)
        model.fail($sformatf("bench: pages %h and %h are not 128 apart", vpn_a, vpn_b));
      if (variant == 1) begin
        u_mmu.gap_page[vpn_a] = 1;
        u_mmu.gap_page[vpn_b] = 1;
      end

      sync();
      rop_push(0, OP_READ, 0, va_of(3, line_a, random.range(0, 63)), 0, EXPECT_CLEAR, EXPECT_SET);
      rop_push(1, OP_READ, 0, va_of(3, line_b, random.range(0, 63)), 0, EXPECT_CLEAR, EXPECT_SET);
      both = 0;
      for (int i = 0; i < 300 && !both; i++) begin
        @(negedge clk);
        both = u_mmu.walk_outstanding(vpn_a) && u_mmu.walk_outstanding(vpn_b);
      end
      if (!both)
        model.fail($sformatf("TLB set walks, case %0d: the walks of A and B were never outstanding together", variant));
      wait_idle();
      u_mmu.gap_page.delete();
      if (variant == 1 && u_mmu.page_answered[vpn_a] - u_mmu.page_answered[vpn_b] != 1
          && u_mmu.page_answered[vpn_b] - u_mmu.page_answered[vpn_a] != 1)
        model.fail($sformatf("TLB set walks: the MMU answered A at cycle %0d and B at %0d, not in consecutive cycles",
                             u_mmu.page_answered[vpn_a], u_mmu.page_answered[vpn_b]));

      walks_before = u_mmu.walk_count;
      for (int k = 1; k <= 40; k++)
        rop_serial(k % 4, OP_READ, 0, va_of(3, (page + k) * 128 + k % 4, random.range(0, 63)));
      if (u_mmu.walk_count - walks_before != 40)
        model.fail($sformatf("TLB set walks, case %0d: %0d walks for 40 new pages", variant,
                             u_mmu.walk_count - walks_before));

      // The last 24 pages fill the smallest first level that the plan accepts, so each is translated there until
      // 24 newer ones have been. With fills returned at a fixed delay, a new line of the newest page is read first,
      // and a new line of the oldest page must then be answered as fast, at each of the 24 fill positions in turn,
      // one new page translated after each read. A second-level lookup alone takes 6 cycles.
      u_l2.fill_latency_min = 10;
      u_l2.fill_latency_max = 10;
      rop_serial(0, OP_READ, 0, va_of(3, (page + 40) * 128 + 64, random.range(0, 63)));
      id = rop_last_id(0);
      newest = int'(model.requests[id].responded - model.requests[id].accepted);

      // The walk installed the newest page in both levels, so its first read after the walk is already a
      // first-level hit and takes no longer than a second read of the page.
      rop_serial(0, OP_READ, 0, va_of(3, (page + 40) * 128 + 68, random.range(0, 63)));
      id = rop_last_id(0);
      again = int'(model.requests[id].responded - model.requests[id].accepted);
      if (newest > again + 3)
        model.fail($sformatf("TLB set walks, case %0d: page %0d took %0d cycles after its walk and %0d next",
                             variant, page + 40, newest, again));
      for (int r = 0; r < 24; r++) begin
        int oldest;
        int latency;
        oldest = 17 + r;
        rop_serial(r % 4, OP_READ, 0, va_of(3, (page + oldest) * 128 + 64 + r % 4, random.range(0, 63)));
        id = rop_last_id(r % 4);
        latency = int'(model.requests[id].responded - model.requests[id].accepted);
        if (latency > newest + 3)
          model.fail($sformatf("TLB set walks, case %0d: page %0d, the oldest of 24, took %0d cycles, the newest %0d",
                               variant, oldest, latency, newest));
        rop_serial(r % 4, OP_READ, 0, va_of(3, (page + 41 + r) * 128 + r % 4, random.range(0, 63)));
      end
      u_l2.fill_latency_min = 6;
      u_l2.fill_latency_max = 40;
      if (u_mmu.walk_count - walks_before != 64)
        model.fail($sformatf("TLB set walks, case %0d: %0d walks for 64 new pages", variant,
                             u_mmu.walk_count - walks_before));

      walks_a = u_mmu.walks_of(vpn_a);
      walks_b = u_mmu.walks_of(vpn_b);
      sync();
      rop_push(2, OP_READ, 0, va_of(3, line_a + 16, random.range(0, 63)), 0, EXPECT_CLEAR, EXPECT_SET);
      rop_push(3, OP_READ, 0, va_of(3, line_b + 16, random.range(0, 63)), 0, EXPECT_CLEAR, EXPECT_SET);
      wait_idle();
      if (u_mmu.walks_of(vpn_a) != walks_a || u_mmu.walks_of(vpn_b) != walks_b)
        model.fail($sformatf("TLB set walks, case %0d: page A walked %0d times and page B %0d times again", variant,
                             u_mmu.walks_of(vpn_a) - walks_a, u_mmu.walks_of(vpn_b) - walks_b));
    end
    u_mmu.latency_min = 4;
    u_mmu.latency_max = 30;
    u_mmu.ready_percent = 85;
    flush_and_compare("TLB set walks");
  endtask

  // Second-level fill way after a faulting walk. Pages A, B, C, X and D of surface 3 share a second-level set, and
  // only X's PTE is invalid. After a flush A, B and C are translated one at a time, and a READ of X misses and
  // walks, with the MMU answering every walk 60 cycles after it takes it. A READ of D misses while X's walk is
  // outstanding in the first case, and after X's PTE has returned in the second. X is not cached, so the set ends
  // with A, B, C and D, and after forty pages in sets of their own have pushed them out of the first level, new
  // lines of all four must be translated without a walk.
  task automatic test_tlb_fault_way();
    string names [5] = '{"A", "B", "C", "X", "D"};
    use_surface(3, 3);
    u_mmu.latency_min = 60;
    u_mmu.latency_max = 60;
    u_mmu.ready_percent = 100;
    for (int variant = 0; variant < 2; variant++) begin
      int        page;
      int        line [5];
      bit [35:0] vpn [5];
      int        walks [5];
      int        walks_before;
      bit        together;
      string     what;
      what = variant == 0 ? "D during the walk of X" : "D after the PTE of X";
      flush_and_compare($sformatf("TLB fault way, %s", what));
      page = variant == 0 ? 1000 : 2000;
      for (int k = 0; k < 5; k++) begin
        line[k] = (page + 128 * k) * 128 + 8 + k;
        vpn[k] = vpn_of(3, line[k]);
        if (vpn[k][6:0] != vpn[0][6:0])
          model.fail($sformatf("bench: page %s is not in the second-level set of page A", names[k]));
      end

      // A, B and C
      for (int k = 0; k < 3; k++)
        rop_serial(k, OP_READ, 0, va_of(3, line[k], random.range(0, 63)));

      // X faults, and D misses during its walk or after it
      model.fault_page[vpn[3]] = 1;
      sync();
      rop_push(3, OP_READ, 0, va_of(3, line[3], random.range(0, 63)), 0, EXPECT_SET, EXPECT_SET);
      for (int i = 0; i < 300 && !u_mmu.walk_outstanding(vpn[3]); i++)
        @(negedge clk);
      if (variant == 0)
        wait_cycles(4);
      else
        wait_idle();
      sync();
      rop_push(0, OP_READ, 0, va_of(3, line[4], random.range(0, 63)), 0, EXPECT_CLEAR, EXPECT_SET);
      for (int i = 0; i < 300 && !u_mmu.walk_outstanding(vpn[4]); i++)
        @(negedge clk);
      together = u_mmu.walk_outstanding(vpn[3]) && u_mmu.walk_outstanding(vpn[4]);
      if (together != (variant == 0))
        model.fail($sformatf("TLB fault way, %s: the walks of X and D were%s outstanding together", what,
                             together ? "" : " not"));
      wait_idle();
      model.fault_page[vpn[3]] = 0;
      for (int k = 0; k < 5; k++)
        if (u_mmu.walks_of(vpn[k]) != 1)
          model.fail($sformatf("TLB fault way, %s: page %s walked %0d times, once expected", what, names[k],
                               u_mmu.walks_of(vpn[k])));

      // Forty pages, each in a set of its own
      walks_before = u_mmu.walk_count;
      for (int k = 1; k <= 40; k++)
        rop_serial(k % 4, OP_READ, 0, va_of(3, (page + k) * 128 + k % 4, random.range(0, 63)));
      if (u_mmu.walk_count - walks_before != 40)
        model.fail($sformatf("TLB fault way, %s: %0d walks for 40 new pages", what, u_mmu.walk_count - walks_before));

      // New lines of A, B, C and D
      for (int k = 0; k < 5; k++)
        walks[k] = u_mmu.walks_of(vpn[k]);
      walks_before = u_mmu.walk_count;
      sync();
      for (int k = 0; k < 5; k++)
        if (k != 3)
          rop_push(k % 4, OP_READ, 0, va_of(3, line[k] + 16, random.range(0, 63)), 0, EXPECT_CLEAR, EXPECT_SET);
      wait_idle();
      if (u_mmu.walk_count != walks_before)
        model.fail($sformatf("TLB fault way, %s: %0d walks for new lines of A, B, C and D, none expected %s",
                             what, u_mmu.walk_count - walks_before,
                             $sformatf("(A %0d, B %0d, C %0d, D %0d)", u_mmu.walks_of(vpn[0]) - walks[0],
                                       u_mmu.walks_of(vpn[1]) - walks[1], u_mmu.walks_of(vpn[2]) - walks[2],
                                       u_mmu.walks_of(vpn[4]) - walks[4])));
    end
    u_mmu.latency_min = 4;
    u_mmu.latency_max = 30;
    u_mmu.ready_percent = 85;
    flush_and_compare("TLB fault way");
  endtask

  // Scan shift. After traffic the links go quiet, and scan_en rises with both clocks at 10 ns while reads of new
  // lines of the page translated last are on their way to the TLB from every bank. In shift every clock gate is
  // open and every first-level entry loads the install bus, and their lookups then meet the table. Both resets are
  // applied as at power-up after 30 cycles. Outputs are not judged during the shift, so only the RTL's assertions
  // check it, and the traffic after the resets must be served as usual.
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  SHIFT_CYCLES = 30;

  task automatic use_surface(int entry, int sid);
    if (!model.surface_enable[entry] || model.surface_base[entry] != SURFACE_BASE[sid]
        || model.surface_size[entry] != SURFACE_SIZE[sid] || model.surface_cbase[entry] != SURFACE_CBASE[sid])
      program_surface(entry, sid);
  endtask

  task automatic test_scan_shift();
    int quiet;
    int page;
    use_surface(0, 0);
    use_surface(1, 1);
    traffic_read = 45;
    traffic_write = 40;
    traffic_clear = 5;
    traffic_cond = 0;
    traffic_bad_op = 3;
    traffic_bad_state = 2;
    traffic_unmapped = 5;
    traffic_gap_percent = 30;
    traffic_gap_max = 8;
    traffic_hot_percent = 50;
    traffic_line_span = 1024;
    traffic_max_outstanding = 24;
    traffic_own_bank = 0;
    traffic_surfaces = '{0, 1};
    traffic_for(random.range(100, 400));

    // Four pages that the traffic does not use, one line of each read into an empty way of bank 0 after a flush.
    // The last page is then the one that bank 0 sent for translation last and the TLB installed last.
    flush_and_compare("before the scan shift");
    page = random.range(24, 28);
    for (int j = 0; j < 4; j++)
      rop_serial(0, OP_READ, 0, va_of(0, (page + j) * 128, random.range(0, 63)));
    page += 3;
    wait_idle();

    // Quiet links
    quiet = 0;
    for (int i = 0; i < 5000 && quiet < 50; i++) begin
      @(negedge clk);
      if (mem_req_valid || mmu_req_valid || u_l2.outstanding_fills() != 0 || u_mmu.outstanding_walks() != 0
          || u_l2.withheld_credits() != 0)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < 50)
      model.fail("scan shift: the links did not go quiet");

    // Two new lines of the page in each bank, accepted just before the shift
    sync();
    for (int k = 1; k <= 2; k++)
      for (int b = 0; b < 4; b++)
        rop_push(b, OP_READ, 0, va_of(0, page * 128 + 4 * k + b, random.range(0, 63)));
    for (int i = 0; i < 100 && !ports_idle(); i++)
      @(negedge clk);
    if (!ports_idle())
      model.fail("scan shift: the reads before the shift were not accepted");

    judge = 0;
    scan_en = 1;
    clk_period_ns = SHIFT_PERIOD_NS;
    repeat (SHIFT_CYCLES) @(negedge clk);

    // Both resets as at power-up
    scan_en = 0;
    rst_n = 0;
    reg_rst_n = 0;
    clk_period_ns = period_ns;
    model.core_reset();
    repeat (5) @(posedge reg_clk);
    @(negedge clk);
    judge = 1;
    repeat (2) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge reg_clk);
    reg_rst_n = 1;
    wait_ready();

    check_all_registers("after the scan shift");
    program_surface(0, 0);
    program_surface(1, 1);
    traffic_for(1500);
    flush_and_compare("scan shift");
  endtask

  // Memory-port arbitration with a known number of write-backs and fills waiting. L2 first takes every credit
  // with fills to empty sets, so the last request sent is a fill and nothing is queued. CLEAR_LINE misses then
  // evict one dirty line in each of 'writes' banks, and four READ misses queue a fill in every bank. Credits then
  // come back one at a time, and the kinds sent must follow the arbiter's rules.
  task automatic arbiter_case(int writes);
    int first;
    flush_and_compare($sformatf("misses, before %0d queued write-backs", writes));

    // Four dirty ways in set 12 of the first 'writes' banks
    sync();
    for (int b = 0; b < writes; b++)
      for (int k = 0; k < 4; k++)
        rop_push(b, OP_WRITE, any_state(), va_of(0, set_line(b, 12, k), random.range(0, 63)));
    wait_idle();
    for (int i = 0; i < 500 && u_l2.credits_in_hand() != 16; i++)
      @(negedge clk);

    // Every credit spent on fills into empty sets
    u_l2.hold_credits = 1;
    u_l2.credit_allowance = 0;
    sync();
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++)
        rop_push(b, OP_READ, 0, va_of(0, set_line(b, 20 + i, 0), 0));
    wait_idle();
    if (u_l2.credits_in_hand() != 0)
      model.fail($sformatf("arbiter: %0d credits left after 16 fills", u_l2.credits_in_hand()));

    // Write-backs and fills queued behind their translations
    first = u_l2.sent_total();
    sync();
    for (int b = 0; b < writes; b++)
      rop_push(b, OP_CLEAR_LINE, 0, va_of(0, set_line(b, 12, 4), 0), 0, EXPECT_CLEAR, EXPECT_SET);
    for (int b = 0; b < 4; b++)
      rop_push(b, OP_READ, 0, va_of(0, set_line(b, 30, 0), random.range(0, 63)), 0, EXPECT_CLEAR, EXPECT_SET);
    wait_cycles(300);

    // One credit at a time
    for (int i = 0; i < writes + 4; i++) begin
      int sent;
      sent = u_l2.sent_total();
      u_l2.credit_allowance = 1;
      for (int j = 0; j < 200 && u_l2.sent_total() == sent; j++)
        @(negedge clk);
      wait_cycles(20);
    end
    u_l2.expect_kinds(first, arbiter_order(writes, 4, 1),
                      $sformatf("arbiter with %0d write-backs and 4 fills queued", writes));
    u_l2.hold_credits = 0;
    wait_idle();
  endtask

  task automatic arbiter_cases();
    for (int writes = 0; writes <= 4; writes++)
      arbiter_case(writes);
    flush_and_compare("misses, arbiter");
  endtask

  // Requests of one port answered, whatever other ports still wait for
  task automatic wait_port(int port, int limit = 4000);
    int count;
    count = 0;
    while (!(rop_queued(port) == 0 && model.port_outstanding(port) == 0) && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (count >= limit) begin
      model.fail($sformatf("no progress on port %0d for %0d cycles, oldest unanswered: %s", port, limit,
                           model.oldest(port)));
      finish();
    end
  endtask

  task automatic wait_fill_sent(bit [34:0] pa, int limit = 1000);
    for (int i = 0; i < limit && !u_l2.outstanding_fill(pa); i++)
      @(negedge clk);
    if (!u_l2.outstanding_fill(pa))
      model.fail($sformatf("the fill of %h was not sent", pa));
  endtask

  // A miss finds every MSHR of its bank taken, and the fill that frees one issues in the next slot. Three MSHRs
  // are held by fills that L2 keeps back, and the fourth line's fill is let go at a swept offset from a WRITE,
  // WRITE, READ of one tile of a missing line, all from one port. A younger request that took the freed MSHR
  // ahead of the waiting WRITE would answer first.
  task automatic freed_mshr_sweep(int bank);
    bit [34:0] holder [3];
    int port;
    port = bank;
    for (int j = 0; j < 3; j++) begin
      holder[j] = pa_of(0, set_line(bank, 40 + j, 9));
      u_l2.held_line[holder[j]] = 1;
    end
    sync();
    for (int j = 0; j < 3; j++)
      rop_push((bank + 1) % 4, OP_READ, 0, va_of(0, set_line(bank, 40 + j, 9), 0));
    for (int j = 0; j < 3; j++)
      wait_fill_sent(holder[j]);

    for (int offset = -8; offset <= 12; offset++) begin
      bit [34:0] last;
      int trial;
      int line;
      int tile;
      trial = offset + 8;
      last = pa_of(0, set_line(bank, 10 + trial, 9));
      u_l2.held_line[last] = 1;
      sync();
      rop_push((bank + 2) % 4, OP_READ, 0, va_of(0, set_line(bank, 10 + trial, 9), 0));
      wait_fill_sent(last);
      wait_cycles(20);

      line = set_line(bank, trial, 5);
      tile = random.range(0, 63);
      if (offset > 0) begin
        u_l2.held_line.delete(last);
        wait_cycles(offset);
      end
      sync();
      rop_push(port, OP_WRITE, 4'(1 + trial % 4), va_of(1, line, tile), 0, EXPECT_CLEAR, EXPECT_SET);
      rop_push(port, OP_WRITE, 4'(trial % 4), va_of(1, line, tile), 0, EXPECT_CLEAR);
      rop_push(port, OP_READ, 0, va_of(1, line, tile), 0, EXPECT_CLEAR);
      if (offset <= 0) begin
        wait_cycles(-offset);
        u_l2.held_line.delete(last);
      end
      wait_port(port);
    end

    for (int j = 0; j < 3; j++)
      u_l2.held_line.delete(holder[j]);
    wait_idle();
  endtask

  // Hits right behind a request that finds every MSHR taken. They reach C while it waits, or as it goes to wait at
  // M, so they must go back into the replay queue behind it. With all four fills kept back no MSHR can free, and
  // none of the three may be answered until one returns.
  task automatic hits_behind_wait(int bank);
    bit [34:0] holder [4];
    int port;
    int first;
    port = (bank + 2) % 4;
    for (int k = 0; k < 2; k++)
      rop_serial(port, OP_READ, 0, va_of(0, set_line(bank, 55 + k, 13), 0));

    for (int j = 0; j < 4; j++) begin
      holder[j] = pa_of(0, set_line(bank, 50 + j, 13));
      u_l2.held_line[holder[j]] = 1;
    end
    sync();
    for (int j = 0; j < 4; j++)
      rop_push(port, OP_READ, 0, va_of(0, set_line(bank, 50 + j, 13), 0));
    for (int j = 0; j < 4; j++)
      wait_fill_sent(holder[j]);
    wait_cycles(10);

    first = model.requests.size();
    sync();
    rop_push(port, OP_READ, 0, va_of(0, set_line(bank, 54, 13), 0));
    rop_push(port, OP_WRITE, any_state(), va_of(0, set_line(bank, 55, 13), random.range(0, 63)));
    rop_push(port, OP_READ, 0, va_of(0, set_line(bank, 56, 13), random.range(0, 63)));
    wait_cycles(100);
    if (model.requests.size() != first + 3)
      model.fail($sformatf("hits behind a wait: %0d of 3 requests accepted", model.requests.size() - first));
    for (int id = first; id < model.requests.size(); id++)
      if (model.requests[id].responded >= 0)
        model.fail($sformatf("answered while every MSHR was held: %s", model.describe(id)));

    for (int j = 0; j < 4; j++)
      u_l2.held_line.delete(holder[j]);
    wait_port(port);
  endtask

  // Two requests wait for an MSHR while all four are held, and one MSHR is then freed. Only the older one may be
  // woken, and it takes that MSHR, so the younger one, a hit, must stay unanswered until the next fill returns.
  // The older one is put in replay entry 4 and the younger in entry 13, behind eleven waiters of the freed line.
  // Fills of the other banks for the same port return with it, so the bank's response queue fills and its replays
  // issue with gaps, and the younger one can reach C after the older one has left M.
  task automatic wake_one_at_a_time(int bank);
    bit [34:0] holder [4];
    bit [34:0] other_bank_line [3];
    bit [34:0] freed;
    bit [34:0] waiter;
    int port;
    int first;
    int ids [2];
    port = (bank + 1) % 4;
    for (int j = 0; j < 4; j++) begin
      holder[j] = pa_of(0, set_line(bank, 58 + j, 14));
      u_l2.held_line[holder[j]] = 1;
    end
    freed = pa_of(0, set_line(bank, 57, 14));
    u_l2.held_line[freed] = 1;
    for (int b = 1; b < 4; b++) begin
      other_bank_line[b - 1] = pa_of(0, set_line((bank + b) % 4, 57, 14));
      u_l2.held_line[other_bank_line[b - 1]] = 1;
    end

    // Entries 0 to 3 take the four MSHRs, 4 and 13 join the first and the others the last
    first = model.requests.size();
    sync();
    for (int j = 0; j < 3; j++)
      rop_push(port, OP_READ, 0, va_of(0, set_line(bank, 58 + j, 14), 0));
    rop_push(port, OP_READ, 0, va_of(0, set_line(bank, 57, 14), 0));
    for (int k = 0; k < 12; k++)
      if (k == 0 || k == 9)
        rop_push(port, OP_READ, 0, va_of(0, set_line(bank, 58, 14), random.range(0, 63)));
      else
        rop_push(port, k % 2 == 1 ? OP_WRITE : OP_READ, any_state(), va_of(0, set_line(bank, 57, 14), random.range(0, 63)));
    for (int b = 1; b < 4; b++)
      for (int k = 0; k < 12; k++)
        rop_push(port, OP_READ, 0, va_of(0, set_line((bank + b) % 4, 57, 14), random.range(0, 63)));
    for (int j = 0; j < 3; j++)
      wait_fill_sent(holder[j]);
    wait_fill_sent(freed);

    // Entries 0, 4 and 13 answered, MSHR 0 free
    u_l2.held_line.delete(holder[0]);
    for (int i = 0; i < 500 && (model.requests.size() < first + 16 || model.requests[first].responded < 0
                                || model.requests[first + 4].responded < 0
                                || model.requests[first + 13].responded < 0); i++)
      @(negedge clk);
    wait_cycles(10);

    // MSHR 0 taken again, then entry 4 misses with none free and a hit right behind it waits in entry 13
    waiter = pa_of(0, set_line(bank, 62, 14));
    u_l2.held_line[holder[3]] = 1;
    u_l2.held_line[waiter] = 1;
    first = model.requests.size();
    sync();
    rop_push(port, OP_READ, 0, va_of(0, set_line(bank, 61, 14), 0));
    rop_push(port, OP_READ, 0, va_of(0, set_line(bank, 62, 14), 0));
    rop_push(port, OP_READ, 0, va_of(0, set_line(bank, 58, 14), random.range(0, 63)));
    wait_fill_sent(holder[3]);
    wait_cycles(40);
    if (model.requests.size() != first + 3)
      model.fail($sformatf("wake one at a time: %0d of 3 requests accepted", model.requests.size() - first));
    ids = '{first + 1, first + 2};

    // One MSHR frees, and only entry 4 may take it
    u_l2.held_line.delete(freed);
    for (int b = 0; b < 3; b++)
      u_l2.held_line.delete(other_bank_line[b]);
    wait_cycles(300);
    foreach (ids[i])
      if (ids[i] < model.requests.size() && model.requests[ids[i]].responded >= 0)
        model.fail($sformatf("answered while every MSHR was held: %s", model.describe(ids[i])));

    for (int j = 1; j < 4; j++)
      u_l2.held_line.delete(holder[j]);
    u_l2.held_line.delete(waiter);
    wait_port(port);
  endtask

  // A waiter held back while its line is evicted. In one set of bank 0, ways 0 and 1 hold a line each and ways 2
  // and 3 are empty. Reads of lines V, L, W1 and W2 of the set take MSHRs 0 to 3 (L's is a WRITE, so its line is
  // dirty), and two more requests for L, one for W1 and five for W2 join them, then a CLEAR_LINE of L and a read
  // of V, which wait in replay entries 12 and 13. The other three banks hold twelve reads of one line each for the
  // same port. Their fills return first, and sixteen refused requests follow for bank 0, so the port's response
  // path stays busy and bank 0's response queue fills: its replays then issue only as the queue drains, while
  // fills issue at once. L2 then returns L, W1, W2 and V seven cycles apart. L goes into way 2, W1 into way 3 and
  // W2 into way 0 or 1, and when the waiters' hits leave the tree pointing at way 2, V evicts L while the
  // CLEAR_LINE, ready since L's fill, is still held back. Its replay then misses L, finds no MSHR for it and takes
  // MSHR 0, which V's fill has just freed, and its allocate op installs MSHR 0 again. If the read of V issued
  // between the two, it is still in flight when that op issues and must not be woken a second time, or it is
  // answered twice. The release of L is swept over the draining of the other banks' responses. 'evicted' is set
  // when L's write-back reached L2 during the case, which only a fill that evicted L before the CLEAR_LINE looked
  // it up can cause, and 'overtaken' when the read of V was answered before the CLEAR_LINE as well.
  task automatic evicted_waiter(int bank, int set, int delay, output bit evicted, output bit overtaken);
    int release_order [4] = '{3, 4, 5, 2};
    bit [34:0] line_pa [6];
    bit [34:0] other_bank_line [3];
    int port;
    int first;
    int clear_id;
    int writes_before;
    port = (bank + 1) % 4;
    rop_serial(port, OP_READ, 0, va_of(0, set_line(bank, set, 0), 0));
    rop_serial(port, OP_READ, 0, va_of(0, set_line(bank, set, 1), 0));

    // Lines 2 to 5 are V, L, W1 and W2
    for (int k = 2; k < 6; k++) begin
      line_pa[k] = pa_of(0, set_line(bank, set, k));
      u_l2.held_line[line_pa[k]] = 1;
    end
    for (int b = 1; b < 4; b++) begin
      other_bank_line[b - 1] = pa_of(0, set_line((bank + b) % 4, set, 14));
      u_l2.held_line[other_bank_line[b - 1]] = 1;
    end
    writes_before = line_writes(line_pa[3]);

    first = model.requests.size();
    sync();
    rop_push(port, OP_READ, 0, va_of(0, set_line(bank, set, 2), random.range(0, 63)));
    rop_push(port, OP_WRITE, any_state(), va_of(0, set_line(bank, set, 3), random.range(0, 63)));
    for (int k = 0; k < 2; k++)
      rop_push(port, OP_READ, 0, va_of(0, set_line(bank, set, 3), random.range(0, 63)));
    for (int k = 0; k < 2; k++)
      rop_push(port, OP_READ, 0, va_of(0, set_line(bank, set, 4), random.range(0, 63)));
    for (int k = 0; k < 6; k++)
      rop_push(port, OP_READ, 0, va_of(0, set_line(bank, set, 5), random.range(0, 63)));
    rop_push(port, OP_CLEAR_LINE, 0, va_of(0, set_line(bank, set, 3), 0));
    rop_push(port, OP_READ, 0, va_of(0, set_line(bank, set, 2), random.range(0, 63)));
    for (int b = 1; b < 4; b++)
      for (int k = 0; k < 12; k++)
        rop_push(port, OP_READ, 0, va_of(0, set_line((bank + b) % 4, set, 14), random.range(0, 63)));
    for (int k = 2; k < 6; k++)
      wait_fill_sent(line_pa[k]);
    for (int b = 0; b < 3; b++)
      wait_fill_sent(other_bank_line[b]);
    wait_cycles(130);
    clear_id = first + 12;
    if (model.requests.size() != first + 14 + 36)
      model.fail($sformatf("evicted waiter: %0d of 50 requests accepted", model.requests.size() - first));

    // The other banks' fills, the refused requests, then L, W1, W2 and V
    for (int b = 0; b < 3; b++)
      u_l2.held_line.delete(other_bank_line[b]);
    fork
      begin
        wait_cycles(5);
        for (int k = 0; k < 16; k++)
          rop_push(port, 4'd9, 0, va_of(0, set_line(bank, set + 1, 0), random.range(0, 63)), 0, EXPECT_SET);
      end
      begin
        wait_cycles(delay);
        foreach (release_order[i]) begin
          if (i > 0)
            wait_cycles(7);
          u_l2.held_line.delete(line_pa[release_order[i]]);
        end
      end
    join
    wait_port(port);
    wait_cycles(40);
    evicted = line_writes(line_pa[3]) != writes_before;
    overtaken = clear_id + 1 < model.requests.size()
                && model.requests[clear_id + 1].responded < model.requests[clear_id].responded;
  endtask

  task automatic evicted_waiter_cases();
    int evictions;
    int overtakes;
    u_mmu.latency_min = 8;
    u_mmu.latency_max = 8;
    u_mmu.ready_percent = 100;
    u_l2.fill_latency_min = 10;
    u_l2.fill_latency_max = 10;
    evictions = 0;
    overtakes = 0;
    for (int trial = 0; trial < 9; trial++) begin
      bit evicted;
      bit overtaken;
      evicted_waiter(0, 1 + 3 * trial, 26 + 2 * trial, evicted, overtaken);
      evictions += evicted;
      overtakes += evicted && overtaken;
    end
    u_mmu.latency_min = 4;
    u_mmu.latency_max = 30;
    u_mmu.ready_percent = 85;
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;
    flush_and_compare("misses, evicted waiters");
    $display("evicted waiter: line evicted before its CLEAR_LINE looked it up in %0d of 9 trials, younger read answered first in %0d",
             evictions, overtakes);
    if (overtakes == 0)
      model.fail("misses: no CLEAR_LINE found its line evicted and was answered after a younger request");
  endtask

  // Waiting for an MSHR
  task automatic mshr_wait_cases();
    int waited_before;
    u_mmu.latency_min = 8;
    u_mmu.latency_max = 8;
    u_mmu.ready_percent = 100;
    u_l2.fill_latency_min = 10;
    u_l2.fill_latency_max = 10;
    freed_mshr_sweep(0);
    hits_behind_wait(0);
    u_mmu.latency_min = 4;
    u_mmu.latency_max = 30;
    u_mmu.ready_percent = 85;
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;

    // Sixteen lines of one set in each bank, with slow fills returned in bursts, keep every MSHR busy, so that
    // misses wait for one while lines of the set are installed and evicted again. Each port keeps to its own bank,
    // so every line has one source and its order is checked. The case counts only if some request waited through
    // two write-backs of its own line.
    waited_before = model.waited_two_writebacks;
    traffic_own_bank = 1;
    traffic_read = 30;
    traffic_write = 45;
    traffic_clear = 25;
    traffic_bad_op = 0;
    traffic_bad_state = 0;
    traffic_unmapped = 0;
    traffic_hot_percent = 100;
    traffic_hot_lines = 16;
    traffic_hot_sets = 1;
    traffic_gap_percent = 0;
    traffic_max_outstanding = 32;
    traffic_surfaces = '{0};
    u_l2.fill_latency_min = 40;
    u_l2.fill_latency_max = 200;
    u_l2.burst_size = 6;
    u_l2.burst_timeout = 100;
    traffic_for(4000);
    u_l2.burst_size = 0;
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;
    traffic_own_bank = 0;
    traffic_hot_lines = 12;
    traffic_hot_sets = 4;
    traffic_gap_percent = 30;
    traffic_max_outstanding = 24;
    flush_and_compare("misses, waits for an MSHR");
    $display("requests that waited through two write-backs of their line: %0d",
             model.waited_two_writebacks - waited_before);
    if (model.waited_two_writebacks == waited_before)
      model.fail("misses: no request waited through two write-backs of its line");

    u_mmu.latency_min = 8;
    u_mmu.latency_max = 8;
    u_mmu.ready_percent = 100;
    u_l2.fill_latency_min = 10;
    u_l2.fill_latency_max = 10;
    wake_one_at_a_time(0);
    u_mmu.latency_min = 4;
    u_mmu.latency_max = 30;
    u_mmu.ready_percent = 85;
    u_l2.fill_latency_min = 6;
    u_l2.fill_latency_max = 40;
  endtask

  // Memory-port arbitration on a backlog built from random traffic. Each decision must see every request of the
  // backlog that can wait in it, and only fills that L2 returns form new ones, so the traffic stops with no
  // CLEAR_LINE left to allocate and L2 keeps every fill back until no request has been sent for 100 cycles and
  // every credit is back. Nothing then waits to be sent and no returned fill waits for a write-back buffer. With
  // credits held, L2 then lets fills back in rounds, never so many that a bank could hold more than its two
  // write-back buffers of unsent write-backs, so that each returned fill is installed. Credits are then returned
  // one at a time, 60 cycles apart, and the order of the backlog must follow the arbiter's rules.
  task automatic backlog_case(string what, output int writes, output int fills);
    int first;
    int quiet;
    int unsent [4];

    // No CLEAR_LINE left, every MSHR waiting for L2
    for (int i = 0; i < 5000 && model.outstanding_ops(OP_CLEAR_LINE) + rop_holds_op(OP_CLEAR_LINE) != 0; i++)
      @(negedge clk);
    if (model.outstanding_ops(OP_CLEAR_LINE) + rop_holds_op(OP_CLEAR_LINE) != 0)
      model.fail($sformatf("%s: a CLEAR_LINE still unanswered after 5000 cycles", what));
    u_l2.hold_fills = 1;
    for (int i = 0; i < 2000 && u_l2.outstanding_fills() < 16; i++)
      @(negedge clk);
    traffic_stop();
    rop_drop_all();
    quiet = 0;
    for (int i = 0; i < 5000 && quiet < 100; i++) begin
      @(negedge clk);
      quiet = mem_req_valid || u_l2.withheld_credits() != 0 ? 0 : quiet + 1;
    end
    if (quiet < 100)
      model.fail($sformatf("%s: the memory port did not go quiet with the fills held", what));

    // Backlog. 'unsent' bounds each bank's write-backs not yet sent, one for each fill let back, and is cleared
    // while a credit is left, since the port then sends whatever waits. The test surfaces' control bases are
    // aligned, so the low bits of a line address are its bank.
    u_l2.hold_credits = 1;
    u_l2.credit_allowance = 0;
    unsent = '{0, 0, 0, 0};
    for (int round = 0; round < 16; round++) begin
      int released;
      int sent;
      if (u_l2.credits_in_hand() != 0)
        unsent = '{0, 0, 0, 0};
      released = 0;
      for (int b = 0; b < 4; b++) begin
        int count;
        count = u_l2.release_fills(b, 2 - unsent[b]);
        unsent[b] += count;
        released += count;
      end
      if (released == 0)
        break;
      sent = u_l2.sent_total();
      for (int i = 0; i < 500 && u_l2.released_fill.size() != 0; i++)
        @(negedge clk);
      wait_cycles(200);
      for (int i = sent; i < u_l2.sent_total(); i++)
        if (u_l2.sent_write[i] && unsent[u_l2.sent_addr[i][1:0]] > 0)
          unsent[u_l2.sent_addr[i][1:0]]--;
    end

    // One credit at a time
    first = u_l2.sent_total();
    for (int i = 0; i < 64; i++) begin
      int sent;
      sent = u_l2.sent_total();
      u_l2.credit_allowance = 1;
      for (int j = 0; j < 200 && u_l2.sent_total() == sent; j++)
        @(negedge clk);
      if (u_l2.sent_total() == sent)
        break;
      wait_cycles(60);
    end
    writes = 0;
    for (int i = first; i < u_l2.sent_total(); i++)
      writes += u_l2.sent_write[i];
    fills = u_l2.sent_total() - first - writes;
    u_l2.expect_backlog(first, $sformatf("%s, backlog of %0d write-backs and %0d fills", what, writes, fills));
    u_l2.hold_credits = 0;
    u_l2.hold_fills = 0;
  endtask

  // A backlog of at least three of each kind, in up to three tries with 500 cycles of traffic between them
  task automatic backlog_drain(string what);
    int clear_before;
    int burst_before;
    int writes;
    int fills;
    clear_before = traffic_clear;
    burst_before = u_l2.burst_size;
    traffic_clear = 0;
    u_l2.burst_size = 0;
    for (int attempt = 0; attempt < 3; attempt++) begin
      if (attempt > 0) begin
        traffic_start();
        wait_cycles(500);
      end
      backlog_case(what, writes, fills);
      if (writes >= 3 && fills >= 3)
        break;
    end
    if (writes < 3 || fills < 3)
      model.fail($sformatf("%s: no backlog of at least 3 write-backs and 3 fills in three tries", what));
    u_l2.burst_size = burst_before;
    traffic_clear = clear_before;
  endtask

  // Random traffic
  task automatic test_random();
    bit [31:0] status;
    int fills_before;
    int writes_before;
    program_surface(0, 0);
    program_surface(1, 1);
    program_surface(2, 2);
    program_surface(4, 3);
    traffic_surfaces = '{0, 1, 2, 4};
    traffic_line_span = 4096;
    traffic_max_outstanding = 32;
    u_l2.fill_latency_min = 2;
    u_l2.fill_latency_max = 120;
    u_l2.credit_latency_min = 1;
    u_l2.credit_latency_max = 40;
    u_mmu.latency_min = 2;
    u_mmu.latency_max = 80;
    u_mmu.ready_percent = 70;
    traffic_read = 40;
    traffic_cond = 5;

    // Phases 5 and 6 write to full sets, so nearly every fill evicts a dirty line, translate quickly and return
    // credits slowly, so that fills and write-backs wait together. Runs of one kind are counted from 300 cycles
    // into the phase and printed, and each of the two phases ends in a backlog whose order is checked.
    model.longest_wait = 0;
    fills_before = u_l2.fill_requests;
    writes_before = u_l2.write_requests;
    traffic_start();
    for (int phase = 0; phase < 8; phase++) begin
      bit contended;
      contended = phase == 5 || phase == 6;
      traffic_gap_percent = random.range(0, 60);
      traffic_hot_percent = contended ? 100 : random.range(20, 80);
      traffic_read = contended ? 20 : 40;
      traffic_write = contended ? 65 : 40;
      u_l2.burst_size = random.chance(30) ? random.range(4, 12) : 0;
      u_l2.credit_latency_min = contended ? 60 : 1;
      u_l2.credit_latency_max = contended ? 160 : 40;
      u_mmu.latency_min = 2;
      u_mmu.latency_max = contended ? 6 : 80;
      u_mmu.ready_percent = contended ? 100 : 70;
      u_l2.count_runs = 0;
      wait_cycles(300);
      u_l2.count_runs = contended;
      wait_cycles(1200);
      if (contended) begin
        u_l2.count_runs = 0;
        backlog_drain($sformatf("random, phase %0d", phase));
        traffic_start();
      end
      reg_read(REG_STATUS, status);
      if (status[1] || status[2])
        model.fail($sformatf("random: STATUS reads %h", status));
      if (phase == 3) begin
        traffic_run = 0;
        flush();
        traffic_start();
      end
    end
    traffic_stop();
    u_l2.count_runs = 0;
    $display("memory port: %0d fills and %0d write-backs under traffic, longest runs %0d fills and %0d write-backs in the contended phases",
             u_l2.fill_requests - fills_before, u_l2.write_requests - writes_before, u_l2.longest_fill_run,
             u_l2.longest_write_run);
    $display("longest wait for a response: %0d cycles", model.longest_wait);
    u_l2.burst_size = 0;
    u_l2.credit_latency_min = 1;
    u_l2.credit_latency_max = 40;
    flush_and_compare("random");
    flush_expect_clean("random");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":           test_workload();
      "hits":               test_hits();
      "misses":             test_misses();
      "clear_line":         test_clear_line();
      "errors":             test_errors();
      "flush":              test_flush();
      "registers":          test_registers();
      "core_reset":         test_core_reset();
      "reg_reset":          test_reg_reset();
      "random":             test_random();
      "cond_update":        test_cond_update();
      "csr_at_core_reset":  test_csr_at_core_reset();
      "csr_min_core_reset": test_csr_min_core_reset();
      "tlb_set_walks":      test_tlb_set_walks();
      "tlb_fault_way":      test_tlb_fault_way();
      "scan_shift":         test_scan_shift();
      default:              model.fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  initial begin
    model = new();
    model.trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    start_up();
    $display("test %s, seed %0d, clock %.3f ns", test, seed, period_ns);

    // Several tests, separated by commas, run one after another from one start-up
    begin
      string name;
      name = "";
      for (int i = 0; i <= test.len(); i++)
        if (i == test.len() || test[i] == ",") begin
          run_test(name);
          name = "";
        end else begin
          name = {name, string'(test[i])};
        end
    end
    wait_idle();
    if (model.unresolved() != 0)
      model.fail($sformatf("%0d tile events never resolved", model.unresolved()));
    if (u_l2.outstanding_fills() != 0)
      model.fail($sformatf("%0d fills still outstanding at the end", u_l2.outstanding_fills()));
    finish();
  end

endmodule
