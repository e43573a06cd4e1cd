// Reference model of the ports, used by the testbench as its scoreboard
package ccc_ref_model;

  // ROP codes
  localparam bit [3:0] OP_READ        = 4'd0;
  localparam bit [3:0] OP_WRITE       = 4'd1;
  localparam bit [3:0] OP_CLEAR_LINE  = 4'd2;
  localparam bit [3:0] OP_COND_UPDATE = 4'd3;
  localparam bit [3:0] LAST_STATE     = 4'd4;
  localparam bit [3:0] STATE_CLEAR    = 4'd0;
  localparam int FLAG_ERROR = 0;
  localparam int FLAG_MISS  = 1;
  localparam int FLAG_KEPT  = 2;

  // Revision under test. ECO a (CCC_ECO_A) serves COND_UPDATE in the banks, and ECO b (CCC_ECO_B) changes the
  // top's memory-port arbiter. The ECO revision (CCC_REV_ECO) has both.
`ifdef CCC_REV_ECO
  localparam bit ECO_A = 1'b1;
  localparam bit ECO_B = 1'b1;
`else
`ifdef CCC_ECO_A
  localparam bit ECO_A = 1'b1;
`else
  localparam bit ECO_A = 1'b0;
`endif
`ifdef CCC_ECO_B
  localparam bit ECO_B = 1'b1;
`else
  localparam bit ECO_B = 1'b0;
`endif
`endif

  // Ops that store a new state, and are refused with a reserved one
  function automatic bit stores_state(bit [3:0] op);
    return op == OP_WRITE || (ECO_A && op == OP_COND_UPDATE);
  endfunction

  function automatic bit served_op(bit [3:0] op);
    return op <= OP_CLEAR_LINE || (ECO_A && op == OP_COND_UPDATE);
  endfunction

  // Register map
  localparam bit [15:0] REG_CTRL        = 16'h0000;
  localparam bit [15:0] REG_STATUS      = 16'h0004;
  localparam bit [15:0] REG_SURFACE     = 16'h0100;
  localparam bit [15:0] SURF_EN         = 16'h00;
  localparam bit [15:0] SURF_BASE_LO    = 16'h04;
  localparam bit [15:0] SURF_BASE_HI    = 16'h08;
  localparam bit [15:0] SURF_SIZE       = 16'h0C;
  localparam bit [15:0] SURF_CBASE_LO   = 16'h10;
  localparam bit [15:0] SURF_CBASE_HI   = 16'h14;
  localparam bit [31:0] STATUS_BUSY     = 32'h1;
  localparam bit [31:0] STATUS_IGNORED  = 32'h2;
  localparam bit [31:0] STATUS_WB_FAULT = 32'h4;

  // Flag expectations
  localparam int EXPECT_CLEAR  = 0;
  localparam int EXPECT_SET    = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_MODEL  = -1;

  // Small deterministic generator, so that a run repeats whatever the simulator seeds
  class rng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E3779B97F4A7C15 ^ seed;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 64'(longint'(high) - longint'(low) + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 64'd100) < percent;
    endfunction
  endclass

  // Kinds of the requests that the memory-port arbiter sends, W for a write-back and F for a fill, for a backlog of
  // fills and write-backs given by line in their queues' order. Every request of the backlog is formed before the
  // first decision and nothing else arrives, and each decision is made with every write-back that the queue can
  // take in it, so the queue holds the first four left. A fill waits while a write-back of its line is still to be
  // sent, in the queue or in its bank. Both arbiters send the side that the alternation flop points at when both
  // wait, and the flop points at the other side after every send. With ECO b the arbiter sends fills first until
  // the write-back queue holds three entries.
  function automatic string backlog_order(bit [34:0] fills [$], bit [34:0] writes [$], bit point_write);
    string text;
    int fill;
    int write;
    text = "";
    fill = 0;
    write = 0;
    while (fill < fills.size() || write < writes.size()) begin
      int queued;
      bit fill_wait;
      bit send_write;
      queued = writes.size() - write < 4 ? writes.size() - write : 4;
      fill_wait = fill < fills.size();
      for (int i = write; i < writes.size() && fill_wait; i++)
        if (writes[i] == fills[fill])
          fill_wait = 0;
      if (!fill_wait)
        send_write = 1;
      else if (queued == 0)
        send_write = 0;
      else if (ECO_B && queued < 3)
        send_write = 0;
      else
        send_write = point_write;
      text = {text, send_write ? "W" : "F"};
      if (send_write)
        write++;
      else
        fill++;
      point_write = !send_write;
    end
    return text;
  endfunction

  // The same for 'writes' write-backs queued and 'fills' fills of other lines
  function automatic string arbiter_order(int writes, int fills, bit point_write);
    bit [34:0] fill_lines [$];
    bit [34:0] write_lines [$];
    for (int i = 0; i < fills; i++)
      fill_lines.push_back(35'(i));
    for (int i = 0; i < writes; i++)
      write_lines.push_back(35'(fills + i));
    return backlog_order(fill_lines, write_lines, point_write);
  endfunction

  // MMU page mapping
  function automatic bit [27:0] page_frame(bit [35:0] vpn);
    bit [27:0] folded;
    folded = vpn[27:0] ^ {vpn[35:28], 20'h0};
    return 28'(folded * 28'h9E3779B + 28'h0123457);
  endfunction

  // Content of L2 before the block writes it. The block never checks what L2 holds, so one tile in 16
  // carries a reserved code.
  function automatic bit [3:0] initial_tile(bit [34:0] pa, int tile);
    bit [63:0] mix;
    mix = {29'h0, pa} * 64'hD6E8FEB86659FD93 + 64'(tile) * 64'h9E3779B97F4A7C15;
    mix ^= mix >> 29;
    mix *= 64'hBF58476D1CE4E5B9;
    mix ^= mix >> 32;
    if (mix[63:60] == 0)
      return 4'(5 + int'(mix[15:8]) % 11);
    return 4'(mix % 64'd5);
  endfunction

  function automatic bit [255:0] initial_line(bit [34:0] pa);
    bit [255:0] line;
    for (int t = 0; t < 64; t++)
      line[4*t +: 4] = initial_tile(pa, t);
    return line;
  endfunction

  typedef struct {
    int          port;
    bit   [7:0]  tag;
    bit   [3:0]  op;
    bit   [3:0]  state;
    bit   [47:0] va;
    bit          mapped;
    bit          refused;
    bit   [2:0]  sid;
    bit   [25:0] line;
    bit   [5:0]  tile;
    bit   [35:0] vpn;
    bit   [34:0] pa;
    int          expect_error;
    int          expect_miss;
    bit          miss_predicted;
    longint      accepted;
    longint      responded;
    bit   [3:0]  rsp_state;
    bit   [3:0]  rsp_flags;
    int          writebacks_waited;
  } request_t;

  // Tile history entry (request -1 for a fill)
  typedef struct {
    int       request;
    int       port;
    int       tile;
    longint   accepted;
    longint   responded;
    bit [3:0] image;
  } event_t;

  typedef struct {
    bit [2:0]  sid;
    bit [25:0] line;
    bit [35:0] vpn;
    bit        retired;
    bit        lost;
    int        fills;
    int        writes;
    longint    last_write;
  } line_info_t;

  typedef struct {
    bit     touched;
    bit     complete;
    bit     uncertain;
    longint complete_cycle;
  } presence_t;

  class ref_model;
    int        errors;
    int        max_errors = 100;
    bit        trace;
    longint    now;

    // Surface table
    bit        surface_enable [8];
    bit [33:0] surface_base [8];
    bit [25:0] surface_size [8];
    bit [42:0] surface_cbase [8];
    bit        ignored_flag;

    // Shared MMU and L2 state
    bit        fault_page [bit [35:0]];
    bit [35:0] frame_owner [bit [27:0]];
    bit [255:0] image [bit [34:0]];

    // Requests
    request_t  requests [$];
    int        outstanding [4][bit [7:0]];
    int        port_order [bit [36:0]][$];
    int        overtaken [int];
    event_t    pending [bit [40:0]][$];
    bit [15:0] candidates [bit [40:0]];
    line_info_t lines [bit [34:0]];
    int        fill_event_count;

    // Certain cache presence
    presence_t presence [bit [28:0]];
    int        first_request [bit [28:0]];
    bit        set_members [bit [7:0]][bit [28:0]];
    bit        flush_window;
    bit [28:0] window_keys [$];

    // Statistics
    int        responses;
    int        misses_seen;
    int        remiss_behind_writeback;
    int        resolutions_by_search;
    int        waited_two_writebacks;
    longint    longest_wait;

    // Order search scratch
    event_t    search_events [$];
    bit [63:0] search_pred [64];
    bit        search_seen [bit [67:0]];
    bit [15:0] search_result;

    function void fail(string text);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL cycle %0d: %s", now, text);
    endfunction

    // Registers

    function void reset_registers();
      for (int i = 0; i < 8; i++) begin
        surface_enable[i] = 0;
        surface_base[i] = 0;
        surface_size[i] = 0;
        surface_cbase[i] = 0;
      end
      ignored_flag = 0;
    endfunction

    // Register write mirror, 1 when ignored
    function bit register_write(bit [15:0] addr, bit [31:0] data);
      int entry;
      bit [15:0] field;
      if (addr == REG_STATUS) begin
        if (data[1])
          ignored_flag = 0;
        return 0;
      end
      if (addr < REG_SURFACE || addr >= REG_SURFACE + 16'h100)
        return 0;
      entry = int'(16'(addr - REG_SURFACE)) >> 5;
      field = 16'(addr - REG_SURFACE) & 16'h1F;
      if (field == SURF_EN) begin
        surface_enable[entry] = data[0];
        return 0;
      end
      if (field > SURF_CBASE_HI)
        return 0;
      if (surface_enable[entry]) begin
        ignored_flag = 1;
        return 1;
      end
      case (field)
        SURF_BASE_LO:  surface_base[entry][31:0] = data;
        SURF_BASE_HI:  surface_base[entry][33:32] = data[1:0];
        SURF_SIZE:     surface_size[entry] = data[25:0];
        SURF_CBASE_LO: surface_cbase[entry][31:0] = data;
        SURF_CBASE_HI: surface_cbase[entry][42:32] = data[10:0];
        default: ;
      endcase
      return 0;
    endfunction

    // Expected register value
    function bit [31:0] register_value(bit [15:0] addr);
      int entry;
      bit [15:0] field;
      if (addr < REG_SURFACE || addr >= REG_SURFACE + 16'h100)
        return 0;
      entry = int'(16'(addr - REG_SURFACE)) >> 5;
      field = 16'(addr - REG_SURFACE) & 16'h1F;
      case (field)
        SURF_EN:       return {31'h0, surface_enable[entry]};
        SURF_BASE_LO:  return surface_base[entry][31:0];
        SURF_BASE_HI:  return {30'h0, surface_base[entry][33:32]};
        SURF_SIZE:     return {6'h0, surface_size[entry]};
        SURF_CBASE_LO: return surface_cbase[entry][31:0];
        SURF_CBASE_HI: return {21'h0, surface_cbase[entry][42:32]};
        default:       return 0;
      endcase
    endfunction

    // Addressing

    function bit decode(bit [47:0] va, output bit [2:0] sid, output bit [25:0] line,
                        output bit [35:0] vpn, output bit [34:0] pa);
      bit [34:0] page;
      bit [42:0] control;
      page = {1'b0, va[47:14]};
      sid = 0;
      line = 0;
      vpn = 0;
      pa = 0;
      for (int i = 0; i < 8; i++) begin
        if (surface_enable[i] && page >= {1'b0, surface_base[i]}
            && page < {1'b0, surface_base[i]} + {9'h0, surface_size[i]}) begin
          sid = 3'(i);
          line = 26'(page - {1'b0, surface_base[i]});
          control = surface_cbase[i] + {17'h0, line};
          vpn = control[42:7];
          pa = {frame(vpn), control[6:0]};
          return 1;
        end
      end
      return 0;
    endfunction

    function bit [27:0] frame(bit [35:0] vpn);
      bit [27:0] ppn;
      ppn = page_frame(vpn);
      if (frame_owner.exists(ppn) && frame_owner[ppn] != vpn)
        fail($sformatf("bench: page mapping collision, vpn %h and %h", frame_owner[ppn], vpn));
      frame_owner[ppn] = vpn;
      return ppn;
    endfunction

    function bit page_faults(bit [35:0] vpn);
      return fault_page.exists(vpn) && fault_page[vpn];
    endfunction

    // L2 image

    function bit [255:0] image_line(bit [34:0] pa);
      if (!image.exists(pa))
        image[pa] = initial_line(pa);
      return image[pa];
    endfunction

    function void touch_line(bit [34:0] pa, bit [2:0] sid, bit [25:0] line, bit [35:0] vpn);
      bit [255:0] data;
      if (lines.exists(pa)) begin
        if (lines[pa].sid != sid || lines[pa].line != line)
          fail($sformatf("bench: control line %h reached from two surface lines", pa));
        return;
      end
      lines[pa].sid = sid;
      lines[pa].line = line;
      lines[pa].vpn = vpn;
      lines[pa].retired = 0;
      lines[pa].lost = 0;
      lines[pa].fills = 0;
      lines[pa].writes = 0;
      lines[pa].last_write = -1;
      data = image_line(pa);
      for (int t = 0; t < 64; t++)
        candidates[{pa, 6'(t)}] = 16'h1 << data[4*t +: 4];
    endfunction

    // Requests

    function bit tag_free(int port, bit [7:0] tag);
      return !outstanding[port].exists(tag);
    endfunction

    function int outstanding_count();
      int count;
      count = 0;
      for (int p = 0; p < 4; p++)
        count += outstanding[p].num();
      return count;
    endfunction

    function int port_outstanding(int port);
      return outstanding[port].num();
    endfunction

    function int outstanding_ops(bit [3:0] op);
      int count;
      count = 0;
      for (int p = 0; p < 4; p++)
        foreach (outstanding[p][tag])
          if (requests[outstanding[p][tag]].op == op)
            count++;
      return count;
    endfunction

    function int earliest_outstanding();
      int first;
      first = -1;
      for (int p = 0; p < 4; p++)
        foreach (outstanding[p][tag])
          if (first < 0 || outstanding[p][tag] < first)
            first = outstanding[p][tag];
      return first;
    endfunction

    // Oldest unanswered request
    function string oldest(int port);
      int first;
      first = -1;
      foreach (outstanding[port][tag])
        if (first < 0 || outstanding[port][tag] < first)
          first = outstanding[port][tag];
      if (first < 0)
        return "none";
      return describe(first);
    endfunction

    function string describe(int id);
      return describe_request(requests[id]);
    endfunction

    function string describe_request(request_t r);
      return $sformatf("port %0d tag %02h op %0d state %0d va %h (sid %0d line %0h tile %0d pa %h) accepted at %0d",
                       r.port, r.tag, r.op, r.state, r.va, r.sid, r.line, r.tile, r.pa, r.accepted);
    endfunction

    function int accept(int port, bit [63:0] data, longint cycle, int error_override, int miss_override);
      request_t r;
      int id;
      bit [28:0] key;
      bit [7:0] set;
      now = cycle;
      r.port = port;
      r.tag = data[63:56];
      r.state = data[55:52];
      r.op = data[51:48];
      r.va = data[47:0];
      r.tile = r.va[13:8];
      r.accepted = cycle;
      r.responded = -1;
      r.rsp_state = 0;
      r.rsp_flags = 0;
      r.writebacks_waited = 0;
      r.mapped = decode(r.va, r.sid, r.line, r.vpn, r.pa);

      // Refused requests
      r.refused = !r.mapped || !served_op(r.op) || (stores_state(r.op) && r.state > LAST_STATE);
      if (r.refused)
        r.expect_error = EXPECT_SET;
      else if (page_faults(r.vpn))
        r.expect_error = EXPECT_EITHER;
      else
        r.expect_error = EXPECT_CLEAR;
      if (error_override != EXPECT_MODEL)
        r.expect_error = error_override;

      // Miss flag where certain
      key = {r.sid, r.line};
      set = r.line[7:0];
      r.expect_miss = EXPECT_EITHER;
      if (r.mapped && r.expect_error != EXPECT_SET && !flush_window) begin
        if (!presence.exists(key) || !presence[key].touched)
          r.expect_miss = EXPECT_SET;
        else if (presence[key].complete && !presence[key].uncertain && set_members[set].num() <= 4)
          r.expect_miss = EXPECT_CLEAR;
      end
      r.miss_predicted = r.expect_miss == EXPECT_SET;
      if (miss_override != EXPECT_MODEL)
        r.expect_miss = miss_override;

      // A later request from another port may reach the bank first and take the miss
      if (r.mapped && first_request.exists(key)) begin
        request_t first;
        first = requests[first_request[key]];
        if (first.responded < 0 && first.port != port && first.miss_predicted)
          requests[first_request[key]].expect_miss = EXPECT_EITHER;
      end

      if (outstanding[port].exists(r.tag))
        fail($sformatf("bench: port %0d reused tag %02h", port, r.tag));
      id = requests.size();
      requests.push_back(r);
      if (trace)
        $display("%0d accept #%0d %s", cycle, id, describe_request(r));
      outstanding[port][r.tag] = id;
      if (!r.mapped)
        return id;

      touch_line(r.pa, r.sid, r.line, r.vpn);
      if (r.miss_predicted)
        first_request[key] = id;
      if (r.expect_error != EXPECT_SET) begin
        presence[key].touched = 1;
        set_members[set][key] = 1;
        if (flush_window)
          window_keys.push_back(key);
      end

      if (!r.refused)
        port_order[{2'(port), r.pa}].push_back(id);
      if (r.expect_error != EXPECT_SET)
        for (int t = 0; t < 64; t++)
          if (r.op == OP_CLEAR_LINE || t == int'(r.tile))
            add_event(id, port, t, r.accepted, -1, 0);
      return id;
    endfunction

    function void add_event(int request, int port, int tile, longint accepted, longint responded, bit [3:0] image_value);
      event_t e;
      e.request = request;
      e.port = port;
      e.tile = tile;
      e.accepted = accepted;
      e.responded = responded;
      e.image = image_value;
      if (request >= 0)
        pending[{requests[request].pa, 6'(tile)}].push_back(e);
    endfunction

    function void respond(int port, bit [15:0] data, longint cycle);
      int id;
      bit [7:0] tag;
      bit [3:0] state;
      bit [3:0] flags;
      request_t r;
      bit error;
      now = cycle;
      tag = data[15:8];
      state = data[7:4];
      flags = data[3:0];
      responses++;
      if (!outstanding[port].exists(tag)) begin
        fail($sformatf("port %0d: response with tag %02h that no request is waiting for (state %0d flags %b)",
                       port, tag, state, flags));
        return;
      end
      id = outstanding[port][tag];
      outstanding[port].delete(tag);
      if (trace)
        $display("%0d respond #%0d port %0d tag %02h state %0d flags %b", cycle, id, port, tag, state, flags);
      requests[id].responded = cycle;
      requests[id].rsp_state = state;
      requests[id].rsp_flags = flags;
      r = requests[id];
      error = flags[FLAG_ERROR];
      if (flags[FLAG_MISS])
        misses_seen++;
      if (r.writebacks_waited >= 2)
        waited_two_writebacks++;
      if (cycle - r.accepted > longest_wait)
        longest_wait = cycle - r.accepted;

      if (flags[3])
        fail($sformatf("flags %b with the spare bit set: %s", flags, describe(id)));
      if (flags[FLAG_KEPT] && (!ECO_A || r.op != OP_COND_UPDATE || error))
        fail($sformatf("flags %b with kept set: %s", flags, describe(id)));
      if (r.expect_error == EXPECT_CLEAR && error)
        fail($sformatf("unexpected error flag (state %0d flags %b): %s", state, flags, describe(id)));
      if (r.expect_error == EXPECT_SET && !error)
        fail($sformatf("error flag missing (state %0d flags %b): %s", state, flags, describe(id)));
      if (error && state != 0)
        fail($sformatf("error response with state %0d: %s", state, describe(id)));
      if (error && r.refused && flags != 4'b0001)
        fail($sformatf("refused request answered with flags %b, expected 0001: %s", flags, describe(id)));
      if (error && !r.refused && flags != 4'b0011)
        fail($sformatf("faulted request answered with flags %b, expected 0011: %s", flags, describe(id)));
      if (!error && r.expect_miss != EXPECT_EITHER && flags[FLAG_MISS] != (r.expect_miss == EXPECT_SET))
        fail($sformatf("miss flag %0d, expected %0d: %s", flags[FLAG_MISS], r.expect_miss == EXPECT_SET, describe(id)));

      if (!r.mapped)
        return;

      // Responses to one port for one line come back in request order, apart from those with the error flag
      if (!r.refused) begin
        bit [36:0] order_key;
        order_key = {2'(port), r.pa};
        for (int i = 0; i < port_order[order_key].size(); i++) begin
          if (port_order[order_key][i] == id) begin
            port_order[order_key].delete(i);
            break;
          end
          if (!error && !overtaken.exists(port_order[order_key][i]))
            overtaken[port_order[order_key][i]] = id;
        end
        if (port_order[order_key].size() == 0)
          port_order.delete(order_key);
        if (overtaken.exists(id)) begin
          if (!error)
            fail($sformatf("port %0d answered out of order on one line: %s answered after the younger %s",
                           port, describe(id), describe(overtaken[id])));
          overtaken.delete(id);
        end
      end

      if (!error && r.expect_error != EXPECT_SET) begin
        bit [28:0] key;
        key = {r.sid, r.line};
        presence[key].complete = 1;
        presence[key].complete_cycle = cycle;
      end

      // Errors leave the tiles alone
      for (int t = 0; t < 64; t++) begin
        bit [40:0] tile_key;
        if (r.op != OP_CLEAR_LINE && t != int'(r.tile))
          continue;
        tile_key = {r.pa, 6'(t)};
        if (error || r.expect_error == EXPECT_SET)
          for (int i = 0; i < pending[tile_key].size(); i++)
            if (pending[tile_key][i].request == id) begin
              pending[tile_key].delete(i);
              break;
            end
        resolve(tile_key);
      end
    endfunction

    // Memory port

    function void fill_observed(bit [34:0] pa, bit [1:0] bank, longint cycle);
      bit [255:0] data;
      longint oldest_waiting;
      now = cycle;
      if (!lines.exists(pa)) begin
        fail($sformatf("fill of %h, which no request maps to", pa));
        return;
      end
      if (lines[pa].retired)
        fail($sformatf("fill of %h, a control line of a surface since rewritten", pa));
      if (page_faults(lines[pa].vpn))
        fail($sformatf("fill of %h in faulting page %h", pa, lines[pa].vpn));
      if (lines[pa].line[1:0] != bank)
        fail($sformatf("fill of %h (line %h) carries bank %0d in its id", pa, lines[pa].line, bank));
      lines[pa].fills++;
      data = image_line(pa);

      // Re-miss behind its own write-back
      oldest_waiting = -1;
      for (int t = 0; t < 64; t++) begin
        bit [40:0] key;
        key = {pa, 6'(t)};
        if (pending.exists(key))
          for (int i = 0; i < pending[key].size(); i++)
            if (pending[key][i].request >= 0 && requests[pending[key][i].request].responded < 0)
              if (oldest_waiting < 0 || pending[key][i].accepted < oldest_waiting)
                oldest_waiting = pending[key][i].accepted;
      end
      if (lines[pa].last_write >= 0 && oldest_waiting >= 0 && oldest_waiting < lines[pa].last_write)
        remiss_behind_writeback++;

      fill_event_count++;
      for (int t = 0; t < 64; t++) begin
        event_t e;
        e.request = -1;
        e.port = -fill_event_count;
        e.tile = t;
        e.accepted = cycle;
        e.responded = cycle;
        e.image = data[4*t +: 4];
        pending[{pa, 6'(t)}].push_back(e);
        resolve({pa, 6'(t)});
      end
    endfunction

    function void write_observed(bit [34:0] pa, bit [255:0] data, longint cycle);
      now = cycle;
      if (!lines.exists(pa)) begin
        fail($sformatf("write-back to %h, which no request maps to", pa));
        return;
      end
      if (lines[pa].retired)
        fail($sformatf("write-back to %h, a control line of a surface since rewritten", pa));
      if (page_faults(lines[pa].vpn))
        fail($sformatf("write-back to %h in faulting page %h", pa, lines[pa].vpn));
      lines[pa].writes++;
      lines[pa].last_write = cycle;
      image[pa] = data;

      // Requests to the line that wait through its write-backs
      for (int p = 0; p < 4; p++)
        foreach (outstanding[p][tag])
          if (requests[outstanding[p][tag]].mapped && requests[outstanding[p][tag]].pa == pa)
            requests[outstanding[p][tag]].writebacks_waited++;
    endfunction

    // Serial order

    function bit event_responded(event_t e);
      if (e.request < 0)
        return 1;
      return requests[e.request].responded >= 0;
    endfunction

    function longint event_accepted(event_t e);
      return e.request < 0 ? e.accepted : requests[e.request].accepted;
    endfunction

    function longint event_responded_at(event_t e);
      return e.request < 0 ? e.responded : requests[e.request].responded;
    endfunction

    // One event on one value
    function bit apply(event_t e, bit [3:0] value, output bit [3:0] next);
      request_t r;
      next = value;
      if (e.request < 0)
        return e.image == value;
      r = requests[e.request];
      case (r.op)
        OP_READ:
          return r.rsp_state == value;
        OP_WRITE: begin
          next = r.state;
          return r.rsp_state == value;
        end
        OP_COND_UPDATE: begin
          // A clear tile is kept and answered with 0 and the kept flag, any other code is replaced
          if (value == 0)
            return r.rsp_state == 0 && r.rsp_flags[FLAG_KEPT];
          next = r.state;
          return r.rsp_state == value && !r.rsp_flags[FLAG_KEPT];
        end
        OP_CLEAR_LINE: begin
          next = 0;
          if (e.tile != int'(r.tile))
            return 1;

          // A CLEAR_LINE that allocated returns clear. It may allocate even after a first lookup that hit, when
          // its line is evicted while it waits in the replay queue, so only a certain hit must return the old state.
          if (r.expect_miss == EXPECT_CLEAR)
            return r.rsp_state == value;
          return r.rsp_state == value || r.rsp_state == 0;
        end
        default:
          return r.rsp_state == value;
      endcase
    endfunction

    // Resolve the oldest part of a tile's history that no later event can precede
    function void resolve(bit [40:0] key);
      int n;
      int cut;
      forever begin
        n = pending[key].size();
        if (n == 0) begin
          pending.delete(key);
          return;
        end
        cut = 0;
        for (int k = 1; k <= n && cut == 0; k++) begin
          bit ok;
          if (!event_responded(pending[key][k-1]))
            break;
          ok = 1;
          for (int j = k; j < n && ok; j++)
            for (int i = 0; i < k && ok; i++)
              if (pending[key][i].port != pending[key][j].port
                  && event_responded_at(pending[key][i]) > event_accepted(pending[key][j]))
                ok = 0;
          if (ok)
            cut = k;
        end
        if (cut == 0)
          return;
        if (cut > 60) begin
          fail($sformatf("bench: %0d overlapping events on tile %h, too many to order", cut, key));
          candidates[key] = 16'hFFFF;
          pending[key].delete();
          return;
        end
        search(key, cut);
        for (int i = 0; i < cut; i++)
          void'(pending[key].pop_front());
      end
    endfunction

    function void search(bit [40:0] key, int count);
      bit [15:0] start;
      search_events.delete();
      for (int i = 0; i < count; i++)
        search_events.push_back(pending[key][i]);
      for (int i = 0; i < count; i++) begin
        search_pred[i] = 0;
        for (int j = 0; j < count; j++) begin
          if (j == i)
            continue;
          if ((search_events[j].port == search_events[i].port && j < i)
              || event_responded_at(search_events[j]) <= event_accepted(search_events[i]))
            search_pred[i][j] = 1;
        end
      end
      if (count > 1)
        resolutions_by_search++;
      search_seen.delete();
      search_result = 0;
      start = candidates[key];
      order_search(count, start);
      if (search_result == 0) begin
        string text;
        text = $sformatf("no serial order explains tile %0d of line %h (values before: %b):",
                         key[5:0], key[40:6], start);
        foreach (search_events[i]) begin
          if (search_events[i].request < 0)
            text = {text, $sformatf("\n    fill seen at cycle %0d holding %0d", search_events[i].accepted,
                                    search_events[i].image)};
          else
            text = {text, $sformatf("\n    %s, answered at %0d with state %0d flags %b",
                                    describe(search_events[i].request),
                                    requests[search_events[i].request].responded,
                                    requests[search_events[i].request].rsp_state,
                                    requests[search_events[i].request].rsp_flags)};
        end
        fail(text);
        candidates[key] = 16'hFFFF;
      end else begin
        candidates[key] = search_result;
      end
    endfunction

    // Depth-first over the orders that the constraints allow, each state (events done, value) visited once
    function void order_search(int count, bit [15:0] start);
      bit [67:0] work [$];
      bit [63:0] all;
      all = (64'h1 << count) - 64'h1;
      for (int v = 0; v < 16; v++)
        if (start[v])
          work.push_back({64'h0, 4'(v)});
      while (work.size() != 0) begin
        bit [67:0] item;
        bit [63:0] done;
        bit [3:0] value;
        item = work.pop_back();
        if (search_seen.exists(item))
          continue;
        search_seen[item] = 1;
        done = item[67:4];
        value = item[3:0];
        if (done == all) begin
          search_result[value] = 1;
          continue;
        end
        for (int i = 0; i < count; i++) begin
          bit [3:0] next;
          if (!done[i] && (search_pred[i] & ~done) == 0)
            if (apply(search_events[i], value, next))
              work.push_back({done | (64'h1 << i), next});
        end
      end
    endfunction

    // Flush, reset, checks

    function void flush_begin();
      flush_window = 1;
      window_keys.delete();
    endfunction

    // After a flush every line is absent, except lines requested while it ran
    function void flush_end();
      flush_window = 0;
      presence.delete();
      set_members.delete();
      first_request.delete();
      foreach (window_keys[i]) begin
        presence[window_keys[i]].touched = 1;
        presence[window_keys[i]].uncertain = 1;
        set_members[window_keys[i][7:0]][window_keys[i]] = 1;
      end
      window_keys.delete();
    endfunction

    function void core_reset();
      for (int p = 0; p < 4; p++)
        outstanding[p].delete();
      port_order.delete();
      overtaken.delete();
      pending.delete();
      candidates.delete();
      lines.delete();
      presence.delete();
      set_members.delete();
      first_request.delete();
      flush_window = 0;
      window_keys.delete();
      reset_registers();
    endfunction

    // Surface about to be remapped
    function void retire_surface(int sid);
      foreach (lines[pa])
        if (lines[pa].sid == 3'(sid))
          lines[pa].retired = 1;
    endfunction

    // Line whose write-back will be dropped
    function void line_losing(bit [34:0] pa);
      lines[pa].lost = 1;
    endfunction

    // Line whose write-back was dropped
    function void line_lost(bit [34:0] pa);
      bit [255:0] data;
      lines[pa].lost = 0;
      data = image_line(pa);
      for (int t = 0; t < 64; t++)
        if (pending.exists({pa, 6'(t)}))
          fail($sformatf("bench: line %h marked lost with requests pending", pa));
        else
          candidates[{pa, 6'(t)}] = 16'h1 << data[4*t +: 4];
    endfunction

    // L2 against the model once the block holds no dirty line. Lines touched by requests accepted from cycle
    // 'after' on are left out, since they may be held in the cache again, and so are lines in faulting pages,
    // whose write-backs are dropped.
    function int compare_image(longint after = -1);
      int compared;
      bit skip [bit [34:0]];
      compared = 0;
      if (after >= 0)
        for (int i = requests.size() - 1; i >= 0 && requests[i].accepted >= after; i--)
          if (requests[i].mapped)
            skip[requests[i].pa] = 1;
      foreach (lines[pa]) begin
        bit [255:0] data;
        if (lines[pa].retired || lines[pa].lost || skip.exists(pa) || page_faults(lines[pa].vpn))
          continue;
        data = image_line(pa);
        for (int t = 0; t < 64; t++) begin
          bit [40:0] key;
          key = {pa, 6'(t)};
          if (pending.exists(key) && pending[key].size() != 0) begin
            fail($sformatf("compare: tile %0d of line %h still has %0d unresolved events", t, pa,
                           pending[key].size()));
            continue;
          end
          if (!candidates[key][data[4*t +: 4]])
            fail($sformatf("L2 holds %0d in tile %0d of line %h (surface %0d line %h), the model allows %b",
                           data[4*t +: 4], t, pa, lines[pa].sid, lines[pa].line, candidates[key]));
          candidates[key] = 16'h1 << data[4*t +: 4];
        end
        compared++;
      end
      return compared;
    endfunction

    function int unresolved();
      int count;
      count = 0;
      foreach (pending[key])
        count += pending[key].size();
      return count;
    endfunction

    function int pending_ports(bit [34:0] pa, int tile, int port);
      int count;
      bit [40:0] key;
      key = {pa, 6'(tile)};
      count = 0;
      if (pending.exists(key))
        for (int i = 0; i < pending[key].size(); i++)
          if (pending[key][i].port != port)
            count++;
      return count;
    endfunction

    function int pending_events(bit [34:0] pa, int tile);
      bit [40:0] key;
      key = {pa, 6'(tile)};
      return pending.exists(key) ? pending[key].size() : 0;
    endfunction

    function new();
      reset_registers();
      errors = 0;
      now = 0;
      trace = 0;
      flush_window = 0;
      fill_event_count = 0;
      responses = 0;
      misses_seen = 0;
      remiss_behind_writeback = 0;
      resolutions_by_search = 0;
      waited_two_writebacks = 0;
      longest_wait = 0;
    endfunction
  endclass

  ref_model model;

endpackage
