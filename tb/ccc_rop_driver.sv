// ROP port driver and response monitor
module ccc_rop_driver #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        judge,
  input  longint      cycle,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [63:0] req_data,
  input  logic        rsp_valid,
  input  logic [15:0] rsp_data
);

  import ccc_ref_model::*;

  typedef struct {
    bit [3:0]  op;
    bit [3:0]  state;
    bit [47:0] va;
    int        gap;
    int        expect_error;
    int        expect_miss;
  } item_t;

  item_t  queue [$];
  item_t  current;
  bit [7:0] next_tag;
  int     wait_cycles;
  longint accepted_total;
  int     last_id;

  initial begin
    req_valid = 0;
    req_data = 0;
    next_tag = 8'(PORT * 64);
    wait_cycles = 0;
    accepted_total = 0;
    last_id = -1;
  end

  function automatic void push(bit [3:0] op, bit [3:0] state, bit [47:0] va, int gap = 0,
                              int expect_error = EXPECT_MODEL, int expect_miss = EXPECT_MODEL);
    item_t item;
    item.op = op;
    item.state = state;
    item.va = va;
    item.gap = gap;
    item.expect_error = expect_error;
    item.expect_miss = expect_miss;
    queue.push_back(item);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !req_valid;
  endfunction

  function automatic void drop();
    queue.delete();
  endfunction

  // Requests of an op still to be accepted
  function automatic int holds_op(bit [3:0] op);
    int count;
    count = req_valid && current.op == op;
    foreach (queue[i])
      if (queue[i].op == op)
        count++;
    return count;
  endfunction

  function automatic bit [7:0] free_tag();
    for (int i = 0; i < 256; i++) begin
      next_tag = next_tag + 1;
      if (model.tag_free(PORT, next_tag))
        return next_tag;
    end
    model.fail($sformatf("bench: port %0d has no free tag", PORT));
    return next_tag;
  endfunction

  // A request is held until its handshake, then the next one follows after its gap
  always @(posedge clk) begin
    if (judge && req_valid && req_ready) begin
      last_id = model.accept(PORT, req_data, cycle, current.expect_error, current.expect_miss);
      accepted_total++;
      req_valid <= 0;
    end
    if (!(req_valid && !req_ready) || !judge) begin
      if (wait_cycles > 0) begin
        wait_cycles--;
      end else if (queue.size() != 0) begin
        if (queue[0].gap > 0) begin
          wait_cycles = queue[0].gap - 1;
          queue[0].gap = 0;
        end else begin
          current = queue.pop_front();
          req_data <= {free_tag(), current.state, current.op, current.va};
          req_valid <= 1;
        end
      end
    end
  end

  always @(posedge clk)
    if (judge && rsp_valid)
      model.respond(PORT, rsp_data, cycle);

endmodule
