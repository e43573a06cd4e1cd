// Valid, dirty and tree pseudo-LRU flops of the 64 sets, read at C and written at the end of M
module ccc_bank_state (
  input  logic       clk,
  input  logic       rst_n,

  // lookup at C, with the pending update of the op at M applied
  input  logic [5:0] lookup_set,
  input  logic       lookup_pending,
  output logic [3:0] lookup_valid,
  output logic [3:0] lookup_dirty,
  output logic [3:0] victim,

  // update at the end of M
  input  logic       update,
  input  logic [5:0] update_set,
  input  logic [3:0] update_way,
  input  logic       update_touch,
  input  logic       update_set_valid,
  input  logic       update_clear_valid,
  input  logic       update_set_dirty,
  input  logic       update_clear_dirty
);

  // Tree bits: [0] points to the victim pair (0: ways 0 and 1), [1] within ways 0 and 1, [2] within ways 2 and 3
  logic [3:0] valid [64];
  logic [3:0] dirty [64];
  logic [2:0] order [64];

  logic [3:0] stored_valid;
  logic [3:0] stored_dirty;
  logic [2:0] stored_order;
  logic [3:0] current_valid;
  logic [3:0] current_dirty;
  logic [2:0] current_order;
  logic [2:0] touched_order_enable;
  logic [2:0] touched_order;
  logic [3:0] first_invalid;
  logic [3:0] least_recent;

  // Touch: point every tree bit on the way's path away from it
  assign touched_order[0]        = update_way[0] | update_way[1];
  assign touched_order[1]        = update_way[0];
  assign touched_order[2]        = update_way[2];
  assign touched_order_enable[0] = update_touch;
  assign touched_order_enable[1] = update_touch & (update_way[0] | update_way[1]);
  assign touched_order_enable[2] = update_touch & (update_way[2] | update_way[3]);

  // Read at C
  assign stored_valid = valid[lookup_set];
  assign stored_dirty = dirty[lookup_set];
  assign stored_order = order[lookup_set];

  always_comb begin
    current_valid = stored_valid;
    current_dirty = stored_dirty;
    current_order = stored_order;
    if (lookup_pending) begin
      if (update_set_valid)
        current_valid = current_valid | update_way;
      if (update_clear_valid)
        current_valid = current_valid & ~update_way;
      if (update_set_dirty)
        current_dirty = current_dirty | update_way;
      if (update_clear_dirty)
        current_dirty = current_dirty & ~update_way;
      for (int b = 0; b < 3; b++) begin
        if (touched_order_enable[b])
          current_order[b] = touched_order[b];
      end
    end
  end

  assign lookup_valid = current_valid;
  assign lookup_dirty = current_dirty;

  // Victim: the lowest invalid way, else the tree's way
  always_comb begin
    first_invalid = 4'd0;
    for (int w = 3; w >= 0; w--) begin
      if (!current_valid[w])
        first_invalid = 4'(1 << w);
    end
    least_recent[0] = !current_order[0] && !current_order[1];
    least_recent[1] = !current_order[0] &&  current_order[1];
    least_recent[2] =  current_order[0] && !current_order[2];
    least_recent[3] =  current_order[0] &&  current_order[2];
    victim = (&current_valid) ? least_recent : first_invalid;
  end

  // Update at the end of M. Dirty and order are read only under valid, so only valid is reset.
  for (genvar s = 0; s < 64; s++) begin : g_set
    logic selected;

    assign selected = update && (update_set == 6'(s));

    always_ff @(posedge clk) begin
      for (int w = 0; w < 4; w++) begin
        if (!rst_n)
          valid[s][w] <= 1'b0;
        else if (selected && update_way[w] && (update_set_valid || update_clear_valid))
          valid[s][w] <= update_set_valid;
      end
    end

    always_ff @(posedge clk) begin
      for (int w = 0; w < 4; w++) begin
        if (selected && update_way[w] && (update_set_dirty || update_clear_dirty))
          dirty[s][w] <= update_set_dirty;
      end
      for (int b = 0; b < 3; b++) begin
        if (selected && touched_order_enable[b])
          order[s][b] <= touched_order[b];
      end
    end
  end

endmodule
