// Bank of the control-line cache: 4 ways of 64 sets, one lookup per cycle.
// Stage I issues one op per cycle (fill, then replay, then new), R reads the tag and data SRAMs, C compares the
// tags and way-selects the hit or victim line, and M forwards the lines written by the two ops ahead, decodes and
// inserts the tile and forms the response. Misses wait in the replay queue on one of four MSHRs, and stage I
// reserves every slot that an op may need further on, so nothing stalls after issue.
module ccc_bank
  import ccc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  bank_req_t    req_data,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output bank_rsp_t    rsp_data,

  output logic         xlate_req_valid,
  input  logic         xlate_req_ready,
  output xlate_req_t   xlate_req_data,
  input  logic         xlate_rsp_valid,
  input  xlate_rsp_t   xlate_rsp_data,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output fill_req_t    fill_req_data,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic         wb_last,
  output logic [34:0]  wb_addr,
  output logic [127:0] wb_data,

  input  logic         fill_data_valid,
  output logic         fill_data_ready,
  input  logic         fill_data_last,
  input  logic [1:0]   fill_data_mshr,
  input  logic [127:0] fill_data,

  input  logic         flush_req,
  output logic         flush_done,
  output logic         wb_fault
);

  // Op kinds in the pipeline
  typedef enum logic [2:0] {
    KIND_LOOKUP  = 3'd0,
    KIND_REJECT  = 3'd1,
    KIND_FAULTED = 3'd2,
    KIND_FILL    = 3'd3,
    KIND_FAULT   = 3'd4,
    KIND_ALLOC   = 3'd5,
    KIND_SWEEP   = 3'd6
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic       replay;
    logic [3:0] entry;
    logic       woken;
    logic       missed;
    logic [1:0] mshr;
    bank_req_t  req;
  } op_t;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_SWEEP,
    FLUSH_WAIT,
    FLUSH_DONE
  } flush_state_t;

  localparam logic [3:0] RESPONSE_DEPTH = 4'd8;

  function automatic logic installs(kind_t kind);
    return (kind == KIND_FILL) || (kind == KIND_ALLOC);
  endfunction

  function automatic logic frees_mshr(kind_t kind);
    return (kind == KIND_FILL) || (kind == KIND_FAULT) || (kind == KIND_ALLOC);
  endfunction

  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------------------------------------
  // Declarations

  // input queue
  logic               head_valid;
  bank_req_t          head_data;

  // fill staging
  logic               stage_full;
  logic               stage_empty;
  logic [1:0]         stage_mshr;
  logic [255:0]       stage_line;

  // replay queue
  logic               replay_select_valid;
  logic [3:0]         replay_select_entry;
  bank_req_t          replay_select_request;
  logic               replay_select_alloc;
  logic               replay_select_fault;
  logic               replay_select_nomshr;
  logic               replay_select_missed;
  logic [1:0]         replay_select_mshr;
  logic               any_nomshr;
  logic [15:0]        older_nomshr;

  // MSHRs
  logic               mshr_any_free;
  logic [1:0]         mshr_free_index;
  logic [3:0]         mshr_valid;
  logic [3:0][26:0]   mshr_line;
  logic [3:0]         mshr_installing;
  logic [3:0]         mshr_fault;
  logic [3:0]         mshr_fault_pending;
  logic [3:0]         mshr_xlate_want;
  logic [3:0]         mshr_xlate_sent;

  // write-back buffers
  logic [1:0]         writeback_valid;
  logic [1:0][26:0]   writeback_line;
  logic [1:0]         writeback_release;
  logic [1:0]         writeback_xlate_want;
  logic [1:0]         writeback_xlate_sent;

  // counters of reserved slots
  logic [3:0]         response_used;
  logic [4:0]         replay_used;
  logic [1:0]         writeback_used;

  // flush
  flush_state_t       flush_state;
  logic [7:0]         sweep_index;

  // stage I
  op_t                i_op;
  logic               i_valid;
  logic [5:0]         i_set;
  logic               slot_free;
  logic               response_free;
  logic               replay_free;
  logic               writeback_free;
  logic               install_in_flight;
  logic               fault_any;
  logic [1:0]         fault_index;
  logic               issue_fill;
  logic               issue_fault;
  logic               issue_replay;
  logic               issue_new;
  logic               issue_sweep;
  logic               issue_read;
  logic               install;
  logic               reserved_request;

  // stage R
  op_t                r_op;
  logic               r_valid;
  logic [26:0]        r_line;
  logic [5:0]         r_set;

  // stage C
  op_t                c_op;
  logic               c_valid;
  logic [26:0]        c_line;
  logic [5:0]         c_set;
  logic               c_line_eq_m;
  logic               c_set_eq_m;
  logic               c_set_eq_w;
  logic [3:0][20:0]   tag_read;
  logic [3:0]         state_valid;
  logic [3:0]         state_dirty;
  logic [3:0]         victim;
  logic [20:0]        c_tag;
  logic [3:0]         tag_match;
  logic [3:0]         hit_way;
  logic               c_hit;
  logic               c_lookup_class;
  logic               c_divert;
  logic [3:0]         c_sel_way;
  logic               c_write_hit;
  logic               c_clear_hit;
  logic               c_install;
  logic               c_writes;
  logic               c_writeback;
  logic [20:0]        c_victim_tag;
  logic [3:0]         c_mshr_match;
  logic               c_forward_recent;
  logic               c_forward_older;
  logic [3:0]         column_write;
  logic [255:0]       lookup_line;

  // stage M
  op_t                m_op;
  logic               m_valid;
  logic [26:0]        m_line;
  logic [5:0]         m_set;
  logic               m_hit;
  logic               m_divert;
  logic [3:0]         m_sel_way;
  logic               m_forward_recent;
  logic               m_forward_older;
  logic               m_writes;
  logic               m_writeback;
  logic [20:0]        m_victim_tag;
  logic [3:0]         m_mshr_match;
  logic               m_lookup;
  logic               m_faulted;
  logic               m_reject;
  logic               m_fill;
  logic               m_alloc;
  logic               m_sweep;
  logic               m_hit_done;
  logic               m_faulted_done;
  logic               m_miss;
  logic               m_join;
  logic [1:0]         m_join_index;
  logic               m_take_mshr;
  logic               m_to_nomshr;
  logic               m_respond;
  logic               m_enqueue;
  logic               m_release_entry;
  logic               m_update;
  logic               m_is_write;
  logic               m_is_clear;
  logic               m_join_ready;
  logic [255:0]       current_line;
  logic [3:0]         old_state;
  bank_rsp_t          m_response;

  // stage W
  logic               w_writes;
  logic [3:0]         w_sel_way;

  // ---------------------------------------------------------------------------------------------------------
  // Input queue

  ccc_bank_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (issue_new)
  );

  // ---------------------------------------------------------------------------------------------------------
  // Stage I: issue select

  // An allocation at C writes its tag at the end of the next cycle, on the read edge of an op issued now
  assign slot_free = !(c_valid && installs(c_op.kind));

  assign response_free  = response_used != RESPONSE_DEPTH;
  assign replay_free    = replay_used != 5'd16;
  assign writeback_free = writeback_used != 2'd2;

  // Requests may still join an MSHR's waiters until its install op has passed M
  assign install_in_flight = (r_valid && frees_mshr(r_op.kind))
                          || (c_valid && frees_mshr(c_op.kind))
                          || (m_valid && frees_mshr(m_op.kind));

  assign fault_any = |mshr_fault_pending;

  always_comb begin
    fault_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (mshr_fault_pending[i])
        fault_index = 2'(i);
    end
  end

  assign reserved_request = (head_data.op > OP_CLEAR_LINE)
                         || ((head_data.op == OP_WRITE) && (head_data.state > STATE_UNCOMPRESSED));

  assign issue_fill   = slot_free && stage_full && writeback_free;
  assign issue_fault  = slot_free && !issue_fill && fault_any;
  assign issue_replay = slot_free && !issue_fill && !issue_fault && replay_select_valid && response_free
                     && (!replay_select_alloc || writeback_free);
  assign issue_new    = slot_free && !issue_fill && !issue_fault && !replay_select_valid && head_valid
                     && response_free && replay_free && !install_in_flight && !any_nomshr
                     && (flush_state == FLUSH_IDLE);
  assign issue_sweep  = slot_free && (flush_state == FLUSH_SWEEP) && writeback_free;

  assign i_valid = issue_fill || issue_fault || issue_replay || issue_new || issue_sweep;

  always_comb begin
    i_op = '0;
    if (issue_fill) begin
      i_op.kind           = KIND_FILL;
      i_op.mshr           = stage_mshr;
      i_op.req.sid        = mshr_line[stage_mshr][26:24];
      i_op.req.line_upper = mshr_line[stage_mshr][23:0];
    end else if (issue_fault) begin
      i_op.kind = KIND_FAULT;
      i_op.mshr = fault_index;
    end else if (issue_replay) begin
      if (replay_select_alloc)
        i_op.kind = KIND_ALLOC;
      else if (replay_select_fault)
        i_op.kind = KIND_FAULTED;
      else
        i_op.kind = KIND_LOOKUP;
      i_op.replay = 1'b1;
      i_op.entry  = replay_select_entry;
      i_op.woken  = replay_select_nomshr;
      i_op.missed = replay_select_missed;
      i_op.mshr   = replay_select_mshr;
      i_op.req    = replay_select_request;
    end else if (issue_new) begin
      i_op.kind = reserved_request ? KIND_REJECT : KIND_LOOKUP;
      i_op.req  = head_data;
    end else if (issue_sweep) begin
      // A sweep op carries its way in the tile field
      i_op.kind                = KIND_SWEEP;
      i_op.req.tile[1:0]       = sweep_index[1:0];
      i_op.req.line_upper[5:0] = sweep_index[7:2];
    end
  end

  assign i_set = i_op.req.line_upper[5:0];

  // Ops that read the SRAMs
  assign issue_read = i_valid && ((i_op.kind == KIND_LOOKUP) || (i_op.kind == KIND_FILL)
                               || (i_op.kind == KIND_ALLOC) || (i_op.kind == KIND_SWEEP));

  // An install op wakes the requests waiting on its MSHR as it issues. Waking them any later would let a
  // younger ready replay of the same line issue in the next slot and hit ahead of them.
  assign install = issue_fill || issue_fault || (issue_replay && replay_select_alloc);

  // ---------------------------------------------------------------------------------------------------------
  // Stage R

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      c_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      r_valid <= i_valid;
      c_valid <= r_valid;
      m_valid <= c_valid;
    end
  end

  assign r_line = {r_op.req.sid, r_op.req.line_upper};
  assign r_set  = r_op.req.line_upper[5:0];
  assign c_line = {c_op.req.sid, c_op.req.line_upper};
  assign c_set  = c_op.req.line_upper[5:0];
  assign m_line = {m_op.req.sid, m_op.req.line_upper};
  assign m_set  = m_op.req.line_upper[5:0];

  // Line-match bits for C, one stage early
  always_ff @(posedge clk) begin
    r_op        <= i_op;
    c_op        <= r_op;
    c_line_eq_m <= c_valid && (r_line == c_line);
    c_set_eq_m  <= c_valid && (r_set == c_set);
    c_set_eq_w  <= m_valid && (r_set == m_set);
  end

  // ---------------------------------------------------------------------------------------------------------
  // SRAMs

  ccc_bank_tags u_tags (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_load  (issue_read),
    .read_set   (i_set),
    .write_load (c_install),
    .write_way  (c_sel_way),
    .write_set  (c_set),
    .write_tag  (c_tag),
    .tag        (tag_read)
  );

  for (genvar k = 0; k < 4; k++) begin : g_column
    ccc_bank_column u_column (
      .clk         (clk),
      .rst_n       (rst_n),
      .read_load   (issue_read),
      .read_set    (i_set),
      .write_load  (column_write[k]),
      .write_way   (c_sel_way),
      .write_set   (c_set),
      .write_fill  (c_op.kind == KIND_FILL),
      .write_field (c_write_hit),
      .field       (c_op.req.tile[3:0]),
      .state       (c_op.req.state),
      .fill_chunk  (stage_line[64*k +: 64]),
      .select_way  (c_sel_way),
      .chunk_q     (lookup_line[64*k +: 64])
    );
  end

  // ---------------------------------------------------------------------------------------------------------
  // Stage C: tag compare, victim, way select, write data

  ccc_bank_state u_state (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_set         (c_set),
    .lookup_pending     (c_set_eq_m && m_update),
    .lookup_valid       (state_valid),
    .lookup_dirty       (state_dirty),
    .victim             (victim),
    .update             (m_update),
    .update_set         (m_set),
    .update_way         (m_sel_way),
    .update_touch       (m_hit_done || (m_valid && installs(m_op.kind))),
    .update_set_valid   (m_valid && installs(m_op.kind)),
    .update_clear_valid (m_sweep),
    .update_set_dirty   ((m_hit_done && (m_is_write || m_is_clear)) || m_alloc),
    .update_clear_dirty (m_fill || m_sweep)
  );

  assign c_tag = {c_op.req.sid, c_op.req.line_upper[23:6]};

  always_comb begin
    for (int w = 0; w < 4; w++)
      tag_match[w] = state_valid[w] && (tag_read[w] == c_tag);
  end

  // An allocation at M in this set is the truth over the tag that was read for its way
  always_comb begin
    hit_way = tag_match;
    if (c_set_eq_m && m_valid && installs(m_op.kind))
      hit_way = (tag_match & ~m_sel_way) | (m_sel_way & {4{c_line_eq_m}});
  end

  assign c_hit = |hit_way;

  // While a request waits for an MSHR, every younger lookup goes to the replay queue behind it
  assign c_lookup_class = c_valid && ((c_op.kind == KIND_LOOKUP) || (c_op.kind == KIND_FAULTED));
  assign c_divert       = c_lookup_class
                       && (m_to_nomshr || (c_op.replay ? older_nomshr[c_op.entry] : any_nomshr));

  always_comb begin
    case (c_op.kind)
      KIND_LOOKUP: c_sel_way = hit_way;
      KIND_FILL,
      KIND_ALLOC:  c_sel_way = victim;
      KIND_SWEEP:  c_sel_way = 4'(1 << c_op.req.tile[1:0]);
      default:     c_sel_way = 4'd0;
    endcase
  end

  assign c_write_hit = c_valid && (c_op.kind == KIND_LOOKUP) && c_hit && !c_divert && (c_op.req.op == OP_WRITE);
  assign c_clear_hit = c_valid && (c_op.kind == KIND_LOOKUP) && c_hit && !c_divert
                    && (c_op.req.op == OP_CLEAR_LINE);
  assign c_install   = c_valid && installs(c_op.kind);
  assign c_writes    = c_write_hit || c_clear_hit || c_install;

  // A WRITE touches one column, a CLEAR_LINE or an install all four
  always_comb begin
    for (int k = 0; k < 4; k++)
      column_write[k] = c_write_hit ? (c_op.req.tile[5:4] == 2'(k)) : (c_clear_hit || c_install);
  end

  assign c_writeback = (c_install || (c_valid && (c_op.kind == KIND_SWEEP)))
                    && (|(c_sel_way & state_valid & state_dirty));

  always_comb begin
    c_victim_tag = 21'd0;
    for (int w = 0; w < 4; w++)
      c_victim_tag = c_victim_tag | (tag_read[w] & {21{c_sel_way[w]}});
  end

  // MSHR of the line, with the change made by the op at M
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      c_mshr_match[i] = (mshr_valid[i] && (mshr_line[i] == c_line)
                         && !(m_valid && frees_mshr(m_op.kind) && (m_op.mshr == 2'(i))))
                     || (m_take_mshr && (mshr_free_index == 2'(i)) && c_line_eq_m);
    end
  end

  assign c_forward_recent = c_set_eq_m && m_writes && (|(c_sel_way & m_sel_way));
  assign c_forward_older  = c_set_eq_w && w_writes && (|(c_sel_way & w_sel_way));

  always_ff @(posedge clk) begin
    m_op             <= c_op;
    m_hit            <= c_hit;
    m_divert         <= c_divert;
    m_sel_way        <= c_sel_way;
    m_forward_recent <= c_forward_recent;
    m_forward_older  <= c_forward_older;
    m_writes         <= c_writes;
    m_writeback      <= c_writeback;
    m_victim_tag     <= c_victim_tag;
    m_mshr_match     <= c_mshr_match;
  end

  // ---------------------------------------------------------------------------------------------------------
  // Stage M: line update, response, misses

  ccc_bank_update u_update (
    .clk            (clk),
    .lookup_line    (lookup_line),
    .forward_recent (m_forward_recent),
    .forward_older  (m_forward_older),
    .tile           (m_op.req.tile),
    .state          (m_op.req.state),
    .insert         (m_hit_done && m_is_write),
    .zero           ((m_hit_done && m_is_clear) || m_alloc),
    .fill           (m_fill),
    .fill_line      (stage_line),
    .current_line   (current_line),
    .old_state      (old_state)
  );

  assign m_lookup  = m_valid && (m_op.kind == KIND_LOOKUP);
  assign m_faulted = m_valid && (m_op.kind == KIND_FAULTED);
  assign m_reject  = m_valid && (m_op.kind == KIND_REJECT);
  assign m_fill    = m_valid && (m_op.kind == KIND_FILL);
  assign m_alloc   = m_valid && (m_op.kind == KIND_ALLOC);
  assign m_sweep   = m_valid && (m_op.kind == KIND_SWEEP);

  assign m_is_write = m_op.req.op == OP_WRITE;
  assign m_is_clear = m_op.req.op == OP_CLEAR_LINE;

  assign m_hit_done     = m_lookup && !m_divert && m_hit;
  assign m_faulted_done = m_faulted && !m_divert;
  assign m_miss         = m_lookup && !m_divert && !m_hit;
  assign m_join         = m_miss && (|m_mshr_match);
  assign m_join_index   = {m_mshr_match[3] | m_mshr_match[2], m_mshr_match[3] | m_mshr_match[1]};
  assign m_take_mshr    = m_miss && !(|m_mshr_match) && mshr_any_free;
  assign m_to_nomshr    = ((m_lookup || m_faulted) && m_divert) || (m_miss && !(|m_mshr_match) && !mshr_any_free);

  assign m_respond       = m_hit_done || m_faulted_done || m_reject || m_alloc;
  assign m_enqueue       = (m_lookup && !m_hit_done) || (m_faulted && m_divert);
  assign m_release_entry = m_op.replay && (m_hit_done || m_faulted_done || m_alloc);

  // A joining request is ready at once when the install op of its MSHR has issued, or issues now
  assign m_join_ready = mshr_installing[m_join_index] || (install && (i_op.mshr == m_join_index));

  assign m_update = m_hit_done || (m_valid && installs(m_op.kind)) || m_sweep;

  // Response
  always_comb begin
    m_response.port  = m_op.req.port;
    m_response.tag   = m_op.req.tag;
    m_response.state = m_hit_done ? old_state : STATE_CLEAR;
    m_response.flags = 4'd0;
    m_response.flags[FLAG_ERROR] = m_reject || m_faulted_done;
    m_response.flags[FLAG_MISS]  = m_op.missed || m_faulted_done;
  end

  ccc_bank_response u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (m_respond),
    .push_data (m_response),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data)
  );

  // Replay queue
  ccc_bank_replay u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .select_valid   (replay_select_valid),
    .select_entry   (replay_select_entry),
    .select_request (replay_select_request),
    .select_alloc   (replay_select_alloc),
    .select_fault   (replay_select_fault),
    .select_nomshr  (replay_select_nomshr),
    .select_missed  (replay_select_missed),
    .select_mshr    (replay_select_mshr),
    .issue          (issue_replay),
    .wake           (install),
    .wake_mshr      (i_op.mshr),
    .wake_fault     (issue_fault),
    .mshr_free      (mshr_any_free),
    .woken_done     (m_valid && m_op.woken),
    .any_nomshr     (any_nomshr),
    .older_nomshr   (older_nomshr),
    .write          (m_enqueue),
    .write_new      (!m_op.replay),
    .update_entry   (m_op.entry),
    .write_request  (m_op.req),
    .write_ready    (m_join ? m_join_ready : (m_take_mshr && m_is_clear)),
    .write_nomshr   (m_to_nomshr),
    .write_alloc    (m_take_mshr && m_is_clear),
    .write_fault    (m_to_nomshr ? m_faulted : (m_join && m_join_ready && mshr_fault[m_join_index])),
    .write_missed   (!m_hit),
    .write_mshr     (m_join ? m_join_index : mshr_free_index),
    .release_entry  (m_release_entry)
  );

  // MSHRs
  ccc_bank_mshr u_mshr (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .allocate          (m_take_mshr),
    .allocate_line     (m_line),
    .allocate_no_fill  (m_is_clear),
    .any_free          (mshr_any_free),
    .free_index        (mshr_free_index),
    .release_mshr      (m_valid && frees_mshr(m_op.kind)),
    .release_index     (m_op.mshr),
    .install           (install),
    .install_index     (i_op.mshr),
    .valid             (mshr_valid),
    .line              (mshr_line),
    .installing        (mshr_installing),
    .fault             (mshr_fault),
    .fault_pending     (mshr_fault_pending),
    .writeback_valid   (writeback_valid),
    .writeback_line    (writeback_line),
    .writeback_release (writeback_release),
    .xlate_want        (mshr_xlate_want),
    .xlate_sent        (mshr_xlate_sent),
    .xlate_done        (xlate_rsp_valid && !xlate_rsp_data.slot.kind),
    .xlate_index       (xlate_rsp_data.slot.index),
    .xlate_fault       (xlate_rsp_data.fault),
    .xlate_pa          (xlate_rsp_data.pa),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_data     (fill_req_data)
  );

  // Write-back buffers
  ccc_bank_writeback u_writeback (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (m_writeback),
    .write_line   ({m_victim_tag, m_set}),
    .write_data   (current_line),
    .valid        (writeback_valid),
    .line         (writeback_line),
    .release_slot (writeback_release),
    .xlate_want   (writeback_xlate_want),
    .xlate_sent   (writeback_xlate_sent),
    .xlate_done   (xlate_rsp_valid && xlate_rsp_data.slot.kind),
    .xlate_index  (xlate_rsp_data.slot.index[0]),
    .xlate_fault  (xlate_rsp_data.fault),
    .xlate_pa     (xlate_rsp_data.pa),
    .fault_pulse  (wb_fault),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_last      (wb_last),
    .wb_addr      (wb_addr),
    .wb_data      (wb_data)
  );

  // Translation requests
  ccc_bank_xlate u_xlate (
    .clk             (clk),
    .rst_n           (rst_n),
    .mshr_want       (mshr_xlate_want),
    .mshr_line       (mshr_line),
    .writeback_want  (writeback_xlate_want),
    .writeback_line  (writeback_line),
    .mshr_sent       (mshr_xlate_sent),
    .writeback_sent  (writeback_xlate_sent),
    .xlate_req_valid (xlate_req_valid),
    .xlate_req_ready (xlate_req_ready),
    .xlate_req_data  (xlate_req_data)
  );

  // Fill staging
  ccc_bank_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fill_data_valid (fill_data_valid),
    .fill_data_ready (fill_data_ready),
    .fill_data_last  (fill_data_last),
    .fill_data_mshr  (fill_data_mshr),
    .fill_data       (fill_data),
    .full            (stage_full),
    .empty           (stage_empty),
    .mshr            (stage_mshr),
    .line            (stage_line),
    .issue           (issue_fill),
    .consume         (c_valid && (c_op.kind == KIND_FILL))
  );

  // ---------------------------------------------------------------------------------------------------------
  // Stage W

  always_ff @(posedge clk) begin
    w_writes  <= m_valid && m_writes;
    w_sel_way <= m_sel_way;
  end

  // ---------------------------------------------------------------------------------------------------------
  // Reserved slots: counted at issue, returned at M when unused or when the slot empties

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_used  <= 4'd0;
      replay_used    <= 5'd0;
      writeback_used <= 2'd0;
    end else begin
      response_used  <= response_used
                      + 4'(issue_new || issue_replay)
                      - 4'((m_lookup || m_faulted) && !m_respond)
                      - 4'(rsp_valid && rsp_ready);
      replay_used    <= replay_used
                      + 5'(issue_new)
                      - 5'((m_lookup || m_reject) && !m_op.replay && !m_enqueue)
                      - 5'(m_release_entry);
      writeback_used <= writeback_used
                      + 2'(issue_fill || (issue_replay && replay_select_alloc) || issue_sweep)
                      - 2'((m_valid && (installs(m_op.kind) || (m_op.kind == KIND_SWEEP))) && !m_writeback)
                      - 2'(writeback_release[0])
                      - 2'(writeback_release[1]);
    end
  end

  // ---------------------------------------------------------------------------------------------------------
  // Flush: drain, then sweep every way of every set, then wait for the last write-back

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_req) begin
      flush_state <= FLUSH_IDLE;
      sweep_index <= 8'd0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (!head_valid && !r_valid && !c_valid && !m_valid && (replay_used == 5'd0) && !(|mshr_valid)
              && stage_empty && (response_used == 4'd0))
            flush_state <= FLUSH_SWEEP;
        end
        FLUSH_SWEEP: begin
          if (issue_sweep) begin
            sweep_index <= sweep_index + 8'd1;
            if (sweep_index == 8'd255)
              flush_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (!r_valid && !c_valid && !m_valid && (writeback_used == 2'd0))
            flush_state <= FLUSH_DONE;
        end
        default: ;
      endcase
    end
  end

  assign flush_done = flush_state == FLUSH_DONE;

endmodule
