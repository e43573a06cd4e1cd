// Surface-table copy beside the front ends, with base, size and the precomputed limit.
// The limit (base + size, 35 bits so that it cannot wrap) is written in the cycle after a
// base or size write from one shared adder. Writes reach only disabled entries, so no
// request is matched against a half-written entry.
module ccc_surface_match_table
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

  // To the front ends
  output logic [SURFACES-1:0][33:0] surface_base,
  output logic [SURFACES-1:0][34:0] surface_limit
);

  localparam logic [2:0] FIELD_BASE_LOW  = 3'd1;
  localparam logic [2:0] FIELD_BASE_HIGH = 3'd2;
  localparam logic [2:0] FIELD_SIZE      = 3'd3;

  logic [SURFACES-1:0][25:0] surface_size;
  logic                      limit_update;
  logic [2:0]                limit_entry;
  logic [34:0]               limit_sum;

  // Limit follows a base or size write by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_update <= 1'b0;
      limit_entry  <= '0;
    end else begin
      limit_update <= table_write && (table_field >= FIELD_BASE_LOW) && (table_field <= FIELD_SIZE);
      limit_entry  <= table_entry;
    end
  end

  assign limit_sum = {1'b0, surface_base[limit_entry]} + {9'd0, surface_size[limit_entry]};

  // Entries
  for (genvar i = 0; i < SURFACES; i++) begin : g_entry

    logic        base_low_enable;
    logic        base_high_enable;
    logic        size_enable;
    logic        limit_enable;
    logic        base_low_clk;
    logic        base_high_clk;
    logic        size_clk;
    logic        limit_clk;
    logic [31:0] base_low;
    logic [1:0]  base_high;
    logic [25:0] size;
    logic [34:0] limit;

    assign base_low_enable  = !rst_n || (table_write && table_entry == 3'(i) && table_field == FIELD_BASE_LOW);
    assign base_high_enable = !rst_n || (table_write && table_entry == 3'(i) && table_field == FIELD_BASE_HIGH);
    assign size_enable      = !rst_n || (table_write && table_entry == 3'(i) && table_field == FIELD_SIZE);
    assign limit_enable     = !rst_n || (limit_update && limit_entry == 3'(i));

    ccc_clock_gate u_base_low_gate (
      .clk         (clk),
      .enable      (base_low_enable),
      .test_enable (scan_en),
      .gated_clk   (base_low_clk)
    );

    ccc_clock_gate u_base_high_gate (
      .clk         (clk),
      .enable      (base_high_enable),
      .test_enable (scan_en),
      .gated_clk   (base_high_clk)
    );

    ccc_clock_gate u_size_gate (
      .clk         (clk),
      .enable      (size_enable),
      .test_enable (scan_en),
      .gated_clk   (size_clk)
    );

    ccc_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (limit_enable),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge base_low_clk) begin
      base_low <= rst_n ? table_data : '0;
    end

    always_ff @(posedge base_high_clk) begin
      base_high <= rst_n ? table_data[1:0] : '0;
    end

    always_ff @(posedge size_clk) begin
      size <= rst_n ? table_data[25:0] : '0;
    end

    always_ff @(posedge limit_clk) begin
      limit <= rst_n ? limit_sum : '0;
    end

    assign surface_base[i]  = {base_high, base_low};
    assign surface_size[i]  = size;
    assign surface_limit[i] = limit;

  end

  // Read register for the register block
  logic [33:0] read_base;
  logic [25:0] read_size;

  assign read_base = surface_base[table_entry];
  assign read_size = surface_size[table_entry];

  always_ff @(posedge clk) begin
    case (table_field)
      FIELD_BASE_LOW: begin
        read_data <= read_base[31:0];
      end
      FIELD_BASE_HIGH: begin
        read_data <= {30'd0, read_base[33:32]};
      end
      FIELD_SIZE: begin
        read_data <= {6'd0, read_size};
      end
      default: begin
        read_data <= '0;
      end
    endcase
  end

endmodule
