// Surface-table copy of the control bases (va[47:5]) beside the miss-address units
module ccc_surface_control_table
  import ccc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Write bus
  input  logic                      table_write,
  input  logic [2:0]                table_entry,
  input  logic [2:0]                table_field,
  input  logic [31:0]               table_data,
  output logic [31:0]               read_data,

  // To the miss-address units
  output logic [SURFACES-1:0][42:0] control_base
);

  localparam logic [2:0] FIELD_CONTROL_LOW  = 3'd4;
  localparam logic [2:0] FIELD_CONTROL_HIGH = 3'd5;

  for (genvar i = 0; i < SURFACES; i++) begin : g_entry

    logic        low_enable;
    logic        high_enable;
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low;
    logic [10:0] high;

    assign low_enable  = !rst_n || (table_write && table_entry == 3'(i) && table_field == FIELD_CONTROL_LOW);
    assign high_enable = !rst_n || (table_write && table_entry == 3'(i) && table_field == FIELD_CONTROL_HIGH);

    ccc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_enable),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    ccc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_enable),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= rst_n ? table_data : '0;
    end

    always_ff @(posedge high_clk) begin
      high <= rst_n ? table_data[10:0] : '0;
    end

    assign control_base[i] = {high, low};

  end

  // Read register for the register block
  logic [42:0] read_entry;

  assign read_entry = control_base[table_entry];

  always_ff @(posedge clk) begin
    case (table_field)
      FIELD_CONTROL_LOW: begin
        read_data <= read_entry[31:0];
      end
      FIELD_CONTROL_HIGH: begin
        read_data <= {21'd0, read_entry[42:32]};
      end
      default: begin
        read_data <= '0;
      end
    endcase
  end

endmodule
