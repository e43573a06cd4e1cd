// Regulus-CCC shared constants and transfer formats
package ccc_pkg;

  // ROP ops
  localparam logic [3:0] OP_READ        = 4'd0;
  localparam logic [3:0] OP_WRITE       = 4'd1;
  localparam logic [3:0] OP_CLEAR_LINE  = 4'd2;
  // Reserved for the conditional update; answered with the error flag in the base revision
  localparam logic [3:0] OP_COND_UPDATE = 4'd3;

  // Tile states, codes 5 to 15 are reserved
  localparam logic [3:0] STATE_CLEAR        = 4'd0;
  localparam logic [3:0] STATE_2TO1         = 4'd1;
  localparam logic [3:0] STATE_4TO1         = 4'd2;
  localparam logic [3:0] STATE_8TO1         = 4'd3;
  localparam logic [3:0] STATE_UNCOMPRESSED = 4'd4;

  // Response flag bits
  localparam int FLAG_ERROR = 0;
  localparam int FLAG_MISS  = 1;
  localparam int FLAG_KEPT  = 2;
  localparam int FLAG_SPARE = 3;

  // Geometry
  localparam int PORTS          = 4;
  localparam int BANKS          = 4;
  localparam int SURFACES       = 8;
  localparam int WAYS           = 4;
  localparam int SETS           = 64;
  localparam int LINE_BITS      = 256;
  localparam int LANE_BITS      = 128;
  localparam int MSHRS          = 4;
  localparam int WB_SLOTS       = 2;
  localparam int REPLAY_ENTRIES = 16;
  localparam int MEM_CREDITS    = 16;

  // ROP request {tag, state, op, va}
  typedef struct packed {
    logic [7:0]  tag;
    logic [3:0]  state;
    logic [3:0]  op;
    logic [47:0] va;
  } rop_req_t;

  // ROP response {tag, state, flags}
  typedef struct packed {
    logic [7:0] tag;
    logic [3:0] state;
    logic [3:0] flags;
  } rop_rsp_t;

  // Crossbar to bank; line_upper is line[25:2], line[1:0] selects the bank
  typedef struct packed {
    logic [1:0]  port;
    logic [7:0]  tag;
    logic [3:0]  state;
    logic [3:0]  op;
    logic [2:0]  sid;
    logic [23:0] line_upper;
    logic [5:0]  tile;
  } bank_req_t;

  // Bank to return crossbar
  typedef struct packed {
    logic [1:0] port;
    logic [7:0] tag;
    logic [3:0] state;
    logic [3:0] flags;
  } bank_rsp_t;

  // Translation slot: kind 0 is a fill (index = MSHR), kind 1 a write-back (index = buffer)
  typedef struct packed {
    logic       kind;
    logic [1:0] index;
  } xlate_slot_t;

  // Bank to miss-address unit
  typedef struct packed {
    xlate_slot_t slot;
    logic [2:0]  sid;
    logic [23:0] line_upper;
  } xlate_req_t;

  // Miss-address unit to bank; pa is the control line's physical address [39:5]
  typedef struct packed {
    xlate_slot_t slot;
    logic        fault;
    logic [34:0] pa;
  } xlate_rsp_t;

  // Bank to memory engine, fill request
  typedef struct packed {
    logic [1:0]  mshr;
    logic [34:0] pa;
  } fill_req_t;

  // Miss-address unit to TLB lookup port; the tag comes back unchanged with the result
  typedef struct packed {
    xlate_slot_t slot;
    logic [6:0]  offset;
  } tlb_tag_t;

endpackage
