// Bank data array

module asu_bank_data_array (
  input  logic         clk,
  input  logic         scan_en,

  // Read port, driven from the issue register
  input  logic [3:0]   read_columns,
  input  logic [6:0]   read_row,

  // Word select in the cycle after issue
  input  logic [1:0]   lookup_column,
  input  logic         lookup_word,
  output logic [31:0]  lookup_data,
  output logic [255:0] row_data,

  // Write port, driven from the EX3 register
  input  logic [3:0]   write_columns,
  input  logic         write_fill,
  input  logic [6:0]   write_row,
  input  logic         write_word,
  input  logic [31:0]  write_result,
  input  logic [255:0] fill_data
);

  logic [63:0] column_data;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic        read_clk;
    logic        write_clk;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    // Clock each port only in a cycle in which it reads or writes
    asu_macro_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_columns[c]),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    asu_macro_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_columns[c]),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    // Select the fill row or the atomic result
    assign write_data = write_fill ? fill_data[64*c +: 64] : {write_result, write_result};
    assign write_mask = write_fill ? {64{1'b1}} : {{32{write_word}}, {32{~write_word}}};

    asu_data_macro u_macro (
      .read_clk(read_clk),
      .read_enable(read_columns[c]),
      .read_row(read_row),
      .read_data(row_data[64*c +: 64]),
      .write_clk(write_clk),
      .write_enable(write_columns[c]),
      .write_row(write_row),
      .write_data(write_data),
      .write_mask(write_mask)
    );
  end

  // Select the word. A column that was not read holds its last row.
  assign column_data = row_data[64*lookup_column +: 64];
  assign lookup_data = lookup_word ? column_data[63:32] : column_data[31:0];

endmodule
