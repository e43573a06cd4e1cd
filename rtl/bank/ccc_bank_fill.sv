// Fill staging line, loaded from the two-beat fill lane and held until its FILL op passes C
module ccc_bank_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_data_valid,
  output logic         fill_data_ready,
  input  logic         fill_data_last,
  input  logic [1:0]   fill_data_mshr,
  input  logic [127:0] fill_data,

  output logic         full,
  output logic         empty,
  output logic [1:0]   mshr,
  output logic [255:0] line,

  input  logic         issue,
  input  logic         consume
);

  typedef enum logic [1:0] {
    STAGE_EMPTY,
    STAGE_LOW,
    STAGE_FULL,
    STAGE_ISSUED
  } stage_t;

  stage_t stage;
  stage_t stage_next;
  logic   accept;
  logic   low_clk;
  logic   high_clk;

  logic [127:0] low_q;
  logic [127:0] high_q;

  assign accept = fill_data_valid && fill_data_ready;
  assign full   = stage == STAGE_FULL;
  assign empty  = stage == STAGE_EMPTY;

  always_comb begin
    stage_next = stage;
    case (stage)
      STAGE_EMPTY,
      STAGE_LOW: begin
        if (accept)
          stage_next = fill_data_last ? STAGE_FULL : STAGE_LOW;
      end
      STAGE_FULL: begin
        if (issue)
          stage_next = STAGE_ISSUED;
      end
      STAGE_ISSUED: begin
        if (consume)
          stage_next = STAGE_EMPTY;
      end
      default: ;
    endcase
  end

  // The FILL op reads the line at C for the SRAM write and at M for the insert. The next fill's first beat
  // can only be written at the end of M, so freeing the line after C is safe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage           <= STAGE_EMPTY;
      fill_data_ready <= 1'b0;
    end else begin
      stage           <= stage_next;
      fill_data_ready <= (stage_next == STAGE_EMPTY) || (stage_next == STAGE_LOW);
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      mshr <= fill_data_mshr;
  end

  ccc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (accept && !fill_data_last),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  ccc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (accept && fill_data_last),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= fill_data;
  end

  always_ff @(posedge high_clk) begin
    high_q <= fill_data;
  end

  assign line = {high_q, low_q};

endmodule
