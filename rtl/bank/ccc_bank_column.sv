// Data SRAM column: one 64-bit chunk of the four ways, its pin registers and the way select into C
module ccc_bank_column (
  input  logic        clk,
  input  logic        rst_n,

  // read, loaded at the end of I
  input  logic        read_load,
  input  logic [5:0]  read_set,

  // write, loaded at the end of C and captured by the macro at the end of M
  input  logic        write_load,
  input  logic [3:0]  write_way,
  input  logic [5:0]  write_set,
  input  logic        write_fill,
  input  logic        write_field,
  input  logic [3:0]  field,
  input  logic [3:0]  state,
  input  logic [63:0] fill_chunk,

  // way select at C
  input  logic [3:0]  select_way,
  output logic [63:0] chunk_q
);

  // Read pins
  logic [5:0] read_set_q;
  logic       read_enable_q;

  // Write pins
  logic [5:0]  write_set_q;
  logic [63:0] write_data_q;
  logic [15:0] write_fields_q;
  logic [3:0]  write_way_q;
  logic        write_enable_q;

  logic [63:0] write_data;
  logic [15:0] write_fields;
  logic [63:0] write_mask;
  logic [3:0]  write_enable;
  logic [63:0] read_data [4];

  // Data and mask
  always_comb begin
    for (int f = 0; f < 16; f++) begin
      write_data[4*f +: 4] = write_fill ? fill_chunk[4*f +: 4] : (write_field ? state : 4'd0);
      write_fields[f]      = !write_field || (field == 4'(f));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q  <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q  <= read_load;
      write_enable_q <= write_load;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load)
      read_set_q <= read_set;
    if (write_load) begin
      write_set_q    <= write_set;
      write_data_q   <= write_data;
      write_fields_q <= write_fields;
      write_way_q    <= write_way;
    end
  end

  always_comb begin
    for (int f = 0; f < 16; f++)
      write_mask[4*f +: 4] = {4{write_fields_q[f]}};
  end

  // Write enable gated in M
  assign write_enable = write_way_q & {4{write_enable_q}};

  for (genvar w = 0; w < 4; w++) begin : g_way
    ccc_sram_line u_sram (
      .clk          (clk),
      .read_enable  (read_enable_q),
      .read_addr    (read_set_q),
      .read_data    (read_data[w]),
      .write_enable (write_enable[w]),
      .write_addr   (write_set_q),
      .write_data   (write_data_q),
      .write_mask   (write_mask)
    );
  end

  // Way select, the only logic between the macro outputs and the C register
  always_ff @(posedge clk) begin
    chunk_q <= ({64{select_way[0]}} & read_data[0])
             | ({64{select_way[1]}} & read_data[1])
             | ({64{select_way[2]}} & read_data[2])
             | ({64{select_way[3]}} & read_data[3]);
  end

endmodule
