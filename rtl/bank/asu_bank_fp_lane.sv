// Floating-point add lane

module asu_bank_fp_lane #(
  parameter int FRAC_W = 23
) (
  input  logic              align_clk,
  input  logic              add_clk,
  input  logic [FRAC_W+8:0] a,
  input  logic [FRAC_W+8:0] b,
  output logic [FRAC_W+8:0] result
);

  localparam int EXP_W = 8;
  localparam int WIDTH = FRAC_W + EXP_W + 1;
  localparam int MANT_W = FRAC_W + 1;
  localparam int EXT_W = MANT_W + 3;
  localparam int SUM_W = EXT_W + 1;
  localparam int SHIFT_W = $clog2(EXT_W + 1);
  localparam logic [WIDTH-1:0] QUIET_NAN = {1'b0, {EXP_W{1'b1}}, 1'b1, {(FRAC_W-1){1'b0}}};

  // Align stage
  logic               sign_a;
  logic               sign_b;
  logic               a_max_exp;
  logic               b_max_exp;
  logic               a_nan;
  logic               b_nan;
  logic               a_inf;
  logic               b_inf;
  logic               subtract;
  logic               a_larger;
  logic [WIDTH-2:0]   larger;
  logic [WIDTH-2:0]   smaller;
  logic               big_normal;
  logic               small_normal;
  logic [EXP_W-1:0]   big_exp;
  logic [EXP_W-1:0]   small_exp;
  logic [EXP_W-1:0]   exp_diff;
  logic [SHIFT_W-1:0] align_shift;
  logic [EXT_W-1:0]   small_ext;
  logic [EXT_W-1:0]   small_shifted;
  logic [EXT_W-1:0]   lost_mask;
  logic               lost_bits;
  logic [EXP_W-1:0]   big_exp_less;

  logic               align_sign_q;
  logic               align_subtract_q;
  logic [EXP_W-1:0]   align_exp_q;
  logic [SHIFT_W-1:0] align_limit_q;
  logic [MANT_W-1:0]  align_big_q;
  logic [EXT_W-1:0]   align_small_q;
  logic               align_nan_q;
  logic               align_inf_q;
  logic               align_inf_sign_q;
  logic               align_zero_sign_q;

  assign sign_a = a[WIDTH-1];
  assign sign_b = b[WIDTH-1];
  assign a_max_exp = &a[WIDTH-2:FRAC_W];
  assign b_max_exp = &b[WIDTH-2:FRAC_W];
  assign a_nan = a_max_exp & (|a[FRAC_W-1:0]);
  assign b_nan = b_max_exp & (|b[FRAC_W-1:0]);
  assign a_inf = a_max_exp & ~(|a[FRAC_W-1:0]);
  assign b_inf = b_max_exp & ~(|b[FRAC_W-1:0]);
  assign subtract = sign_a ^ sign_b;

  // Order the operands by magnitude
  assign a_larger = a[WIDTH-2:0] >= b[WIDTH-2:0];
  assign larger = a_larger ? a[WIDTH-2:0] : b[WIDTH-2:0];
  assign smaller = a_larger ? b[WIDTH-2:0] : a[WIDTH-2:0];

  // Subnormals take exponent 1 and no hidden bit
  assign big_normal = |larger[WIDTH-2:FRAC_W];
  assign small_normal = |smaller[WIDTH-2:FRAC_W];
  assign big_exp = larger[WIDTH-2:FRAC_W] | {{(EXP_W-1){1'b0}}, ~big_normal};
  assign small_exp = smaller[WIDTH-2:FRAC_W] | {{(EXP_W-1){1'b0}}, ~small_normal};

  // Shift the smaller operand right, keeping a sticky bit
  assign exp_diff = big_exp - small_exp;
  assign align_shift = (exp_diff > EXP_W'(EXT_W)) ? SHIFT_W'(EXT_W) : SHIFT_W'(exp_diff);
  assign small_ext = {small_normal, smaller[FRAC_W-1:0], 3'b000};
  assign small_shifted = small_ext >> align_shift;
  assign lost_mask = ~({EXT_W{1'b1}} << align_shift);
  assign lost_bits = |(small_ext & lost_mask);

  // Stop the later left shift at the smallest exponent, which leaves a
  // subnormal. The limit is found here to shorten the add stage.
  assign big_exp_less = big_exp - 8'd1;

  always_ff @(posedge align_clk) begin
    align_sign_q <= a_larger ? sign_a : sign_b;
    align_subtract_q <= subtract;
    align_exp_q <= big_exp;
    align_limit_q <= (big_exp_less > EXP_W'(EXT_W)) ? SHIFT_W'(EXT_W) : SHIFT_W'(big_exp_less);
    align_big_q <= {big_normal, larger[FRAC_W-1:0]};
    align_small_q <= {small_shifted[EXT_W-1:1], small_shifted[0] | lost_bits};
    align_nan_q <= a_nan | b_nan | (a_inf & b_inf & subtract);
    align_inf_q <= a_inf | b_inf;
    align_inf_sign_q <= a_inf ? sign_a : sign_b;
    align_zero_sign_q <= sign_a & ~subtract;
  end

  // Add stage
  logic [SUM_W-1:0]   big_ext;
  logic [SUM_W-1:0]   sum;
  logic [SHIFT_W-1:0] leading_zeros;
  logic [SHIFT_W-1:0] norm_shift;

  logic [SUM_W-1:0]   add_sum_q;
  logic [SHIFT_W-1:0] add_shift_q;
  logic [EXP_W-1:0]   add_exp_q;
  logic               add_sign_q;
  logic               add_zero_q;
  logic               add_nan_q;
  logic               add_inf_q;
  logic               add_inf_sign_q;
  logic               add_zero_sign_q;

  assign big_ext = {1'b0, align_big_q, 3'b000};
  assign sum = align_subtract_q ? big_ext - {1'b0, align_small_q} : big_ext + {1'b0, align_small_q};

  // Count leading zeros below the carry bit
  always_comb begin
    leading_zeros = SHIFT_W'(EXT_W);
    for (int i = 0; i < EXT_W; i++) begin
      if (sum[i]) begin
        leading_zeros = SHIFT_W'(EXT_W - 1 - i);
      end
    end
  end

  assign norm_shift = (leading_zeros > align_limit_q) ? align_limit_q : leading_zeros;

  always_ff @(posedge add_clk) begin
    add_sum_q <= sum;
    add_shift_q <= norm_shift;
    add_exp_q <= align_exp_q;
    add_sign_q <= align_sign_q;
    add_zero_q <= ~(|sum);
    add_nan_q <= align_nan_q;
    add_inf_q <= align_inf_q;
    add_inf_sign_q <= align_inf_sign_q;
    add_zero_sign_q <= align_zero_sign_q;
  end

  // Normalise and round stage
  logic               carry;
  logic [EXT_W-1:0]   norm;
  logic [EXP_W:0]     norm_exp;
  logic [EXP_W-1:0]   exp_field;
  logic               round_up;
  logic [WIDTH-2:0]   rounded;
  logic               overflow;

  assign carry = add_sum_q[SUM_W-1];
  assign norm = carry ? {add_sum_q[SUM_W-1:2], add_sum_q[1] | add_sum_q[0]} : add_sum_q[EXT_W-1:0] << add_shift_q;
  assign norm_exp = carry ? {1'b0, add_exp_q} + 9'd1 : {1'b0, add_exp_q} - (EXP_W+1)'(add_shift_q);
  assign overflow = norm_exp >= 9'd255;
  assign exp_field = norm[EXT_W-1] ? norm_exp[EXP_W-1:0] : '0;

  // Round to nearest, ties to even. A carry out of the fraction moves into the exponent.
  assign round_up = norm[2] & (norm[1] | norm[0] | norm[3]);
  assign rounded = {exp_field, norm[EXT_W-2:3]} + (WIDTH-1)'(round_up);

  always_comb begin
    if (add_nan_q) begin
      result = QUIET_NAN;
    end else if (add_inf_q) begin
      result = {add_inf_sign_q, {EXP_W{1'b1}}, {FRAC_W{1'b0}}};
    end else if (overflow) begin
      result = {add_sign_q, {EXP_W{1'b1}}, {FRAC_W{1'b0}}};
    end else if (add_zero_q) begin
      result = {add_zero_sign_q, {(WIDTH-1){1'b0}}};
    end else begin
      result = {add_sign_q, rounded};
    end
  end

endmodule
