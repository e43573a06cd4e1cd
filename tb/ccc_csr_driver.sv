// Register port driver: four-phase request and acknowledge on reg_clk
module ccc_csr_driver (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        judge,
  input  longint      reg_cycle,
  output logic        csr_req,
  output logic        csr_write,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  import ccc_ref_model::*;

  // 8 cycles to the acknowledge, plus the pin registers
  localparam int ACK_BOUND = 10;
  localparam int TIMEOUT = 50;

  int   accesses;
  int   aborted;
  int   slowest;
  logic ack_before;

  initial begin
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
    accesses = 0;
    aborted = 0;
    slowest = 0;
    ack_before = 0;
  end

  // Outputs change on the falling edge, so that nothing races the block's sampling edge.
  // done is 0 when a reset of the register domain cut the access short.
  task automatic access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit done);
    int count;
    bit [31:0] held;
    bit reset_seen;
    done = 0;
    rdata = 0;
    @(negedge reg_clk);
    while (!reg_rst_n)
      @(negedge reg_clk);
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1;

    count = 0;
    reset_seen = !rst_n;
    do begin
      @(posedge reg_clk);
      count++;
      reset_seen |= !rst_n;
    end while (reg_rst_n && !csr_ack && count < TIMEOUT);
    if (!reg_rst_n) begin
      @(negedge reg_clk);
      csr_req = 0;
      aborted++;
      return;
    end
    if (!csr_ack) begin
      model.fail($sformatf("register port: no acknowledge for the %s of %h", write ? "write" : "read", addr));
      csr_req = 0;
      return;
    end
    if (!reset_seen && count > ACK_BOUND)
      model.fail($sformatf("register port: acknowledge of %h after %0d cycles", addr, count));
    if (count > slowest)
      slowest = count;
    held = csr_rdata;
    rdata = csr_rdata;
    @(negedge reg_clk);
    csr_req = 0;

    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
      reset_seen |= !rst_n;
      if (reg_rst_n && csr_ack && !write && csr_rdata != held)
        model.fail($sformatf("register port: read data of %h changed from %h to %h while acknowledged",
                             addr, held, csr_rdata));
    end while (reg_rst_n && csr_ack && count < TIMEOUT);
    if (!reg_rst_n) begin
      aborted++;
      return;
    end
    if (csr_ack) begin
      model.fail($sformatf("register port: acknowledge of %h never fell", addr));
      return;
    end
    if (!reset_seen && count > ACK_BOUND)
      model.fail($sformatf("register port: acknowledge of %h fell after %0d cycles", addr, count));
    accesses++;
    done = 1;
  endtask

  // An access whose requester keeps csr_req high for 'hold' cycles after it sees the acknowledge. With 'change' it
  // drives a write of 1 to SURF_EN(7) from the first falling edge after that, which the block must never perform.
  // acked is the number of the reg_clk edge at which the acknowledge was first seen, counted as reg_cycle counts,
  // or -1. With 'raise_now' the request rises at once instead of at the next falling edge.
  // The acknowledge bound also holds for an access pending at a core reset, counted from the first edge at which
  // rst_n is high again.
  task automatic access_held(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input int hold,
                             input bit change, output bit [31:0] rdata, output longint acked, output bit done,
                             input bit raise_now = 0);
    int count;
    int waited;
    done = 0;
    rdata = 0;
    acked = -1;
    if (!raise_now)
      @(negedge reg_clk);
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1;

    count = 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      count++;
      waited = rst_n ? waited + 1 : 0;
    end while (!csr_ack && count < TIMEOUT);
    if (!csr_ack) begin
      model.fail($sformatf("register port: no acknowledge for the %s of %h in %0d cycles", write ? "write" : "read",
                           addr, TIMEOUT));
      @(negedge reg_clk);
      csr_req = 0;
      return;
    end
    acked = reg_cycle + 1;
    if (waited > ACK_BOUND)
      model.fail($sformatf("register port: acknowledge of %h after %0d cycles with the core out of reset", addr,
                           waited));
    rdata = csr_rdata;

    for (int i = 0; i <= hold; i++) begin
      @(negedge reg_clk);
      if (change) begin
        csr_write = 1;
        csr_addr = REG_SURFACE + 16'(7 * 32) + SURF_EN;
        csr_wdata = 1;
      end
      if (i < hold)
        @(posedge reg_clk);
    end
    csr_req = 0;

    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (csr_ack && count < TIMEOUT);
    if (csr_ack) begin
      model.fail($sformatf("register port: acknowledge of %h still high %0d cycles after the request fell", addr,
                           TIMEOUT));
      return;
    end
    accesses++;
    done = 1;
  endtask

  // An acknowledge rises only for a raised request
  always @(posedge reg_clk) begin
    if (judge && reg_rst_n && csr_ack && !ack_before && !csr_req)
      model.fail("register port: acknowledge without a request");
    ack_before <= reg_rst_n ? csr_ack : 1'b0;
  end

endmodule
