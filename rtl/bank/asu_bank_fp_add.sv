// FP32 and BF16x2 adder

module asu_bank_fp_add (
  input  logic        clk,
  input  logic        scan_en,

  // Align stage inputs, in the cycle before EX1
  input  logic        align_enable,
  input  logic        align_bf16,
  input  logic [31:0] old_value,
  input  logic [31:0] operand,

  // Add stage enable, in the cycle before EX2
  input  logic        add_enable,

  // Rounded result, in the cycle before EX3
  output logic [31:0] result
);

  logic        align_clk;
  logic        add_clk;
  logic        align_bf16_q;
  logic        add_bf16_q;
  logic [31:0] single_result;
  logic [15:0] upper_result;
  logic [15:0] lower_result;

  asu_clock_gate u_align_gate (
    .clk(clk),
    .enable(align_enable),
    .test_enable(scan_en),
    .gated_clk(align_clk)
  );

  asu_clock_gate u_add_gate (
    .clk(clk),
    .enable(add_enable),
    .test_enable(scan_en),
    .gated_clk(add_clk)
  );

  // Carry the format along
  always_ff @(posedge align_clk) begin
    align_bf16_q <= align_bf16;
  end

  always_ff @(posedge add_clk) begin
    add_bf16_q <= align_bf16_q;
  end

  asu_bank_fp_lane #(
    .FRAC_W(23)
  ) u_single (
    .align_clk(align_clk),
    .add_clk(add_clk),
    .a(old_value),
    .b(operand),
    .result(single_result)
  );

  asu_bank_fp_lane #(
    .FRAC_W(7)
  ) u_upper (
    .align_clk(align_clk),
    .add_clk(add_clk),
    .a(old_value[31:16]),
    .b(operand[31:16]),
    .result(upper_result)
  );

  asu_bank_fp_lane #(
    .FRAC_W(7)
  ) u_lower (
    .align_clk(align_clk),
    .add_clk(add_clk),
    .a(old_value[15:0]),
    .b(operand[15:0]),
    .result(lower_result)
  );

  assign result = add_bf16_q ? {upper_result, lower_result} : single_result;

endmodule
