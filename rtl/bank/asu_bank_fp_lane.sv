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
  localparam int COUNT_W = $clog2(SUM_W + 1);
  localparam int DIGITS = (COUNT_W + 1) / 2;
  localparam logic [WIDTH-1:0] QUIET_NAN = {1'b0, {EXP_W{1'b1}}, 1'b1, {(FRAC_W-1){1'b0}}};

  // Add x + y + carry_in with a Kogge-Stone carry network. Operands narrower
  // than 32 bits are zero-extended, so bit N of the result is their carry out.
  function automatic logic [32:0] fast_add(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] next_generate;
    logic [31:0] next_propagate;
    logic [32:0] carry;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    next_propagate = propagate_bits;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      next_generate = generate_bits;
      for (int i = distance; i < 32; i++) begin
        next_generate[i] = generate_bits[i] | (next_propagate[i] & generate_bits[i-distance]);
      end
      for (int i = 31; i >= distance; i--) begin
        next_propagate[i] = next_propagate[i] & next_propagate[i-distance];
      end
      generate_bits = next_generate;
    end
    carry = {generate_bits, carry_in};
    return {carry[32], (x ^ y) ^ carry[31:0]};
  endfunction

  // Count leading zeros of a 32-bit word with a tree of pairwise merges
  function automatic logic [4:0] leading_zeros(input logic [31:0] x);
    logic [15:0]      found_2;
    logic [15:0]      count_2;
    logic [7:0]       found_4;
    logic [7:0][1:0]  count_4;
    logic [3:0]       found_8;
    logic [3:0][2:0]  count_8;
    logic             found_upper;
    logic [1:0][3:0]  count_16;
    for (int i = 0; i < 16; i++) begin
      found_2[i] = x[2*i+1] | x[2*i];
      count_2[i] = ~x[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      found_4[i] = found_2[2*i+1] | found_2[2*i];
      count_4[i] = found_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      found_8[i] = found_4[2*i+1] | found_4[2*i];
      count_8[i] = found_4[2*i+1] ? {1'b0, count_4[2*i+1]} : {1'b1, count_4[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = found_8[2*i+1] ? {1'b0, count_8[2*i+1]} : {1'b1, count_8[2*i]};
    end
    found_upper = found_8[3] | found_8[2];
    return found_upper ? {1'b0, count_16[1]} : {1'b1, count_16[0]};
  endfunction

  // Shift right with a sticky bit. Distances from 2**SHIFT_W on leave only the sticky bit.
  function automatic logic [EXT_W-1:0] shift_right_sticky(input logic [EXT_W-1:0] value,
                                                           input logic [EXP_W-1:0] distance);
    logic             beyond;
    logic [EXT_W-1:0] shifted;
    logic [EXT_W-1:0] lost_mask;
    logic             lost;
    beyond = |distance[EXP_W-1:SHIFT_W];
    shifted = value >> distance[SHIFT_W-1:0];
    lost_mask = ~({EXT_W{1'b1}} << distance[SHIFT_W-1:0]);
    lost = beyond ? |value : |(value & lost_mask);
    return beyond ? {{(EXT_W-1){1'b0}}, lost} : {shifted[EXT_W-1:1], shifted[0] | lost};
  endfunction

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
  logic               a_normal;
  logic               b_normal;
  logic [EXP_W-1:0]   a_exp;
  logic [EXP_W-1:0]   b_exp;
  logic [WIDTH-2:0]   b_magnitude_inverse;
  logic [EXP_W-1:0]   a_exp_inverse;
  logic [EXP_W-1:0]   b_exp_inverse;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]        magnitude_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               a_larger;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]        a_exp_difference;
  logic [32:0]        b_exp_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [EXT_W-1:0]   a_ext;
  logic [EXT_W-1:0]   b_ext;
  logic [EXT_W-1:0]   a_shifted;
  logic [EXT_W-1:0]   b_shifted;

  logic               align_sign_q;
  logic               align_subtract_q;
  logic [EXP_W-1:0]   align_exp_q;
  logic [MANT_W-1:0]  align_big_q;
  logic [EXT_W-1:0]   align_small_q;  // inverted for a subtraction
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

  // Subnormals take exponent 1 and no hidden bit
  assign a_normal = |a[WIDTH-2:FRAC_W];
  assign b_normal = |b[WIDTH-2:FRAC_W];
  assign a_exp = a[WIDTH-2:FRAC_W] | {{(EXP_W-1){1'b0}}, ~a_normal};
  assign b_exp = b[WIDTH-2:FRAC_W] | {{(EXP_W-1){1'b0}}, ~b_normal};
  assign a_ext = {a_normal, a[FRAC_W-1:0], 3'b000};
  assign b_ext = {b_normal, b[FRAC_W-1:0], 3'b000};

  // Order the operands by magnitude
  assign b_magnitude_inverse = ~b[WIDTH-2:0];
  assign magnitude_difference = fast_add(32'(a[WIDTH-2:0]), 32'(b_magnitude_inverse), 1'b1);
  assign a_larger = magnitude_difference[WIDTH-1];

  // Shift each operand by the exponent difference in its favour, in parallel
  // with the compare. The compare then picks the smaller operand's result.
  assign a_exp_inverse = ~a_exp;
  assign b_exp_inverse = ~b_exp;
  assign a_exp_difference = fast_add(32'(a_exp), 32'(b_exp_inverse), 1'b1);
  assign b_exp_difference = fast_add(32'(b_exp), 32'(a_exp_inverse), 1'b1);

  assign b_shifted = shift_right_sticky(b_ext, a_exp_difference[EXP_W-1:0]);
  assign a_shifted = shift_right_sticky(a_ext, b_exp_difference[EXP_W-1:0]);

  always_ff @(posedge align_clk) begin
    align_sign_q <= a_larger ? sign_a : sign_b;
    align_subtract_q <= subtract;
    align_exp_q <= a_larger ? a_exp : b_exp;
    align_big_q <= a_larger ? a_ext[EXT_W-1:3] : b_ext[EXT_W-1:3];
    align_small_q <= (a_larger ? b_shifted : a_shifted) ^ {EXT_W{subtract}};
    align_nan_q <= a_nan | b_nan | (a_inf & b_inf & subtract);
    align_inf_q <= a_inf | b_inf;
    align_inf_sign_q <= a_inf ? sign_a : sign_b;
    align_zero_sign_q <= sign_a & ~subtract;
  end

  // Add stage
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]        sum_wide;
  logic [4:0]         count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SUM_W-1:0]   sum;
  logic [EXT_W-1:0]   marker;
  logic [31:0]        count_input;
  logic [2*DIGITS-1:0] count_digits;

  logic [SUM_W-1:0]   add_sum_q;
  logic [COUNT_W-1:0] add_shift_q;
  logic [DIGITS-1:0][3:0] add_digit_q;
  logic [EXP_W-1:0]   add_exp_next_q;
  logic               add_exp_top_q;
  logic               add_carry_q;
  logic               add_sign_q;
  logic               add_zero_q;
  logic               add_nan_q;
  logic               add_inf_q;
  logic               add_inf_sign_q;
  logic               add_zero_sign_q;

  assign sum_wide = fast_add(32'({align_big_q, 3'b000}), 32'(align_small_q), align_subtract_q);
  assign sum = {sum_wide[EXT_W] & ~align_subtract_q, sum_wide[EXT_W-1:0]};

  // Mark the position below which the left shift must stop, so that the
  // leading-zero count needs no compare. The result is then subnormal.
  always_comb begin
    for (int j = 0; j < EXT_W; j++) begin
      marker[j] = align_exp_q == EXP_W'(EXT_W - j);
    end
  end

  // Count leading zeros of the whole sum, carry bit included, up to the
  // marker. A carry gives a count of 0, so the next stage needs no separate
  // right shift. Ones below the sum keep the count within SUM_W.
  assign count_input = {sum | {1'b0, marker}, {(32-SUM_W){1'b1}}};
  assign count = leading_zeros(count_input);
  assign count_digits = (2*DIGITS)'(count[COUNT_W-1:0]);

  always_ff @(posedge add_clk) begin
    add_sum_q <= sum;
    add_shift_q <= count[COUNT_W-1:0];
    for (int level = 0; level < DIGITS; level++) begin
      add_digit_q[level] <= 4'b0001 << count_digits[2*level +: 2];
    end
    add_exp_next_q <= align_exp_q + 8'd1;
    add_exp_top_q <= align_exp_q[EXP_W-1:1] == {(EXP_W-1){1'b1}};
    add_carry_q <= sum[SUM_W-1];
    add_sign_q <= align_sign_q;
    add_zero_q <= ~(|sum);
    add_nan_q <= align_nan_q;
    add_inf_q <= align_inf_q;
    add_inf_sign_q <= align_inf_sign_q;
    add_zero_sign_q <= align_zero_sign_q;
  end

  // Normalise and round stage
  logic [SUM_W-1:0]   norm;
  logic [EXP_W-1:0]   shift_inverse;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]        exp_less;
  logic [32:0]        rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [EXP_W-1:0]   exp_field;
  logic               round_up;
  logic               overflow;

  // Shift left two bits of the count at a time, with decoded selects. The
  // leading one lands in the top bit, with the guard bit at 3.
  always_comb begin
    norm = add_sum_q;
    for (int level = 0; level < DIGITS; level++) begin
      norm = ({SUM_W{add_digit_q[level][0]}} & norm)
           | ({SUM_W{add_digit_q[level][1]}} & (norm << (4**level)))
           | ({SUM_W{add_digit_q[level][2]}} & (norm << (2 * 4**level)))
           | ({SUM_W{add_digit_q[level][3]}} & (norm << (3 * 4**level)));
    end
  end

  assign shift_inverse = ~EXP_W'(add_shift_q);
  assign exp_less = fast_add(32'(add_exp_next_q), 32'(shift_inverse), 1'b1);
  assign overflow = add_carry_q & add_exp_top_q;
  assign exp_field = norm[SUM_W-1] ? exp_less[EXP_W-1:0] : '0;

  // Round to nearest, ties to even. A carry out of the fraction moves into the exponent.
  assign round_up = norm[3] & (norm[2] | norm[1] | norm[0] | norm[4]);
  assign rounded = fast_add(32'({exp_field, norm[SUM_W-2:4]}), 32'd0, round_up);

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
      result = {add_sign_q, rounded[WIDTH-2:0]};
    end
  end

endmodule
