// Tag macro wrapper, 64 x 28 with one read-write port

module asu_tag_macro (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  index,
  input  logic [27:0] write_tag,
  output logic [27:0] read_tag
);

  fakeram7_64x28 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(index),
    .wd_in(write_tag),
    .rd_out(read_tag)
  );

endmodule
