// Gates of the conditional-update ECO, between nets of the routed base bank.
// Register outputs come in as the scan flops' QN, and each *_base input is the net that the matching output
// takes over. This module is mapped on its own and placed into the base database by eco_cond_update.tcl.
//
// The write hit at C and the reserved-op test at issue are not in this module: in the base netlist each differs
// from the patched RTL by one op-code bit on an early input, and eco_cond_update.tcl moves that input of the
// one gate instead of adding gates after the base logic (runs/bank_eco_stage.rst, run 69).

// Isolation buffer, kept as placed so that the forward selects and the hit register each see one more load
(* blackbox *)
module BUFx2_ASAP7_75t_SL (input A, output Y);
endmodule

module ccc_bank_cond_update (
  // M stage
  input  logic [255:0] recent_n,
  input  logic [255:0] older_n,
  input  logic [255:0] lookup_n,
  input  logic         forward_recent_n,
  input  logic         forward_older_n,
  input  logic [63:0]  write_fields_n,
  input  logic [3:0]   write_enable_n,
  input  logic [3:0]   m_op_n,
  input  logic [2:0]   m_kind_n,
  input  logic         m_valid_n,
  input  logic         m_hit_n,
  input  logic         m_divert_n,

  // nets taken over
  input  logic         insert_base,
  input  logic         set_dirty_base,
  input  logic [15:0]  macro_write_base,

  output logic         insert,
  output logic         set_dirty,
  output logic [15:0]  macro_write,
  output logic         kept_flag
);

  localparam logic [3:0] OP_COND_UPDATE     = 4'd3;

  logic [63:0] recent_clear;
  logic [63:0] older_clear;
  logic [63:0] lookup_clear;
  logic [3:0]  recent_kept;
  logic [3:0]  older_kept;
  logic [3:0]  lookup_kept;
  logic [3:0]  column_kept;
  logic        kept;
  logic        m_hit_done;
  logic        m_is_cond;
  logic        cond_store;
  logic        forward_recent_b;
  logic        forward_older_b;
  logic        m_hit_b;

  // The base reads each forward select with the line mux's first inverter and the hit register with one buffer;
  // the ECO's loads come after one buffer each. Read straight from QN, they slowed the select by 62 ps (run 68).
  BUFx2_ASAP7_75t_SL u_iso_forward_recent (.A(forward_recent_n), .Y(forward_recent_b));
  BUFx2_ASAP7_75t_SL u_iso_forward_older  (.A(forward_older_n),  .Y(forward_older_b));
  BUFx2_ASAP7_75t_SL u_iso_hit            (.A(m_hit_n),          .Y(m_hit_b));

  // Kept test in M
  assign m_is_cond  = ~m_op_n == OP_COND_UPDATE;
  assign m_hit_done = !m_valid_n && (m_kind_n == 3'b111) && m_divert_n && !m_hit_b;

  // The test runs on each forwarding source's registers and the forward select picks the result. Testing the
  // forwarded line instead puts the select's fan-out to 256 bits ahead of the test.
  always_comb begin
    for (int t = 0; t < 64; t++) begin
      recent_clear[t] = recent_n[4*t +: 4] == 4'hf;
      older_clear[t]  = older_n[4*t +: 4] == 4'hf;
      lookup_clear[t] = lookup_n[4*t +: 4] == 4'hf;
    end
    for (int k = 0; k < 4; k++) begin
      recent_kept[k] = |(recent_clear[16*k +: 16] & ~write_fields_n[16*k +: 16]);
      older_kept[k]  = |(older_clear[16*k +: 16] & ~write_fields_n[16*k +: 16]);
      lookup_kept[k] = |(lookup_clear[16*k +: 16] & ~write_fields_n[16*k +: 16]);
      column_kept[k] = m_is_cond && !write_enable_n[k]
                    && (!forward_recent_b ? recent_kept[k] : (!forward_older_b ? older_kept[k] : lookup_kept[k]));
    end
  end

  assign kept       = |column_kept;
  assign cond_store = m_hit_done && m_is_cond && !kept;

  assign insert    = insert_base || cond_store;
  assign set_dirty = set_dirty_base || cond_store;
  assign kept_flag = m_hit_done && kept;

  always_comb begin
    for (int k = 0; k < 4; k++)
      for (int w = 0; w < 4; w++)
        macro_write[4*k + w] = macro_write_base[4*k + w] && !column_kept[k];
  end

endmodule
