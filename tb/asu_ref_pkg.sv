// Reference model of the atomic operations

package asu_ref_pkg;

  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SMIN = 4'd1;
  localparam logic [3:0] OP_SMAX = 4'd2;
  localparam logic [3:0] OP_UMIN = 4'd3;
  localparam logic [3:0] OP_UMAX = 4'd4;
  localparam logic [3:0] OP_AND = 4'd5;
  localparam logic [3:0] OP_OR = 4'd6;
  localparam logic [3:0] OP_XOR = 4'd7;
  localparam logic [3:0] OP_XCHG = 4'd8;
  localparam logic [3:0] OP_CAS = 4'd9;
  localparam logic [3:0] OP_FADD = 4'd10;
  localparam logic [3:0] OP_BFADD = 4'd11;

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

  function automatic string op_name(input logic [3:0] opcode);
    case (opcode)
      OP_ADD: return "ADD";
      OP_SMIN: return "SMIN";
      OP_SMAX: return "SMAX";
      OP_UMIN: return "UMIN";
      OP_UMAX: return "UMAX";
      OP_AND: return "AND";
      OP_OR: return "OR";
      OP_XOR: return "XOR";
      OP_XCHG: return "XCHG";
      OP_CAS: return "CAS";
      OP_FADD: return "FADD";
      OP_BFADD: return "BFADD";
      default: return $sformatf("OP%0d", opcode);
    endcase
  endfunction

  // Return -1 for a name that is not an opcode
  function automatic int op_code(input string name);
    for (int code = 0; code < 16; code++) begin
      if (op_name(4'(code)) == name) begin
        return code;
      end
    end
    return -1;
  endfunction

  function automatic bit is_fp(input logic [3:0] opcode);
    return opcode == OP_FADD || opcode == OP_BFADD;
  endfunction

  // IEEE 754 addition with round to nearest even, for an 8-bit exponent and
  // fraction_bits of fraction held in the low bits of the argument (23 for
  // FP32, 7 for BF16). The operand with the larger exponent is placed at an
  // offset of at most 40 bits above the other. A smaller operand further down
  // only contributes its sign and a nonzero sticky value, and the wide sum
  // rounds the same way.
  function automatic logic [31:0] fp_add(input logic [31:0] a, input logic [31:0] b,
                                         input int fraction_bits);
    logic sign_a, sign_b, sign_r;
    int exp_a, exp_b, exp_r, unit, shift, msb, width;
    logic [31:0] frac_mask, nan_value, inf_value;
    logic [127:0] sig_a, sig_b, sum, quotient, remainder, half;
    logic [31:0] result;

    width = fraction_bits + 9;
    frac_mask = (32'd1 << fraction_bits) - 1;
    nan_value = ((32'd1 << (fraction_bits + 9)) - 1) >> 1;
    nan_value = nan_value & ~(frac_mask >> 1);
    inf_value = 32'd255 << fraction_bits;

    sign_a = a[width-1];
    sign_b = b[width-1];
    exp_a = int'((a >> fraction_bits) & 32'hFF);
    exp_b = int'((b >> fraction_bits) & 32'hFF);

    // special values
    if ((exp_a == 255 && (a & frac_mask) != 0) || (exp_b == 255 && (b & frac_mask) != 0)) begin
      return nan_value;
    end
    if (exp_a == 255 && exp_b == 255) begin
      if (sign_a != sign_b) begin
        return nan_value;
      end
      return a & ((32'd1 << width) - 1);
    end
    if (exp_a == 255) begin
      return a & ((32'd1 << width) - 1);
    end
    if (exp_b == 255) begin
      return b & ((32'd1 << width) - 1);
    end

    // significands with the hidden bit, subnormals at exponent 1
    sig_a = 128'(a & frac_mask);
    sig_b = 128'(b & frac_mask);
    if (exp_a == 0) begin
      exp_a = 1;
    end else begin
      sig_a = sig_a | (128'd1 << fraction_bits);
    end
    if (exp_b == 0) begin
      exp_b = 1;
    end else begin
      sig_b = sig_b | (128'd1 << fraction_bits);
    end

    // order so that a has the larger exponent
    if (exp_b > exp_a) begin
      {sign_a, sign_b} = {sign_b, sign_a};
      {exp_a, exp_b} = {exp_b, exp_a};
      {sig_a, sig_b} = {sig_b, sig_a};
    end

    // align exactly, or keep the far operand as a sticky unit
    shift = exp_a - exp_b;
    if (shift > 40) begin
      if (sig_b != 0) begin
        sig_b = 128'd1;
      end
      shift = 40;
    end
    unit = exp_a - shift;
    sig_a = sig_a << shift;

    // exact signed sum
    if (sign_a == sign_b) begin
      sum = sig_a + sig_b;
      sign_r = sign_a;
    end else if (sig_a >= sig_b) begin
      sum = sig_a - sig_b;
      sign_r = sign_a;
    end else begin
      sum = sig_b - sig_a;
      sign_r = sign_b;
    end

    if (sum == 0) begin
      sign_r = sign_a & sign_b;
      return 32'(sign_r) << (width - 1);
    end

    msb = 0;
    for (int i = 0; i < 128; i++) begin
      if (sum[i]) begin
        msb = i;
      end
    end

    // exponent of the result, or the subnormal range
    exp_r = unit + msb - fraction_bits;
    if (exp_r >= 1) begin
      shift = msb - fraction_bits;
    end else begin
      exp_r = 0;
      shift = 1 - unit;
    end

    // round to nearest even
    if (shift > 0) begin
      quotient = sum >> shift;
      remainder = sum & ((128'd1 << shift) - 1);
      half = 128'd1 << (shift - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient = quotient + 1;
      end
    end else begin
      quotient = sum << (-shift);
    end

    // carry out of rounding
    if (quotient >> (fraction_bits + 1) != 0) begin
      quotient = quotient >> 1;
      exp_r = exp_r + 1;
    end
    if (exp_r == 0) begin
      result = 32'(quotient);
    end else begin
      if (exp_r >= 255) begin
        return (32'(sign_r) << (width - 1)) | inf_value;
      end
      result = (32'(exp_r) << fraction_bits) | (32'(quotient) & frac_mask);
    end
    return (32'(sign_r) << (width - 1)) | result;
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    return fp_add(a, b, 23);
  endfunction

  function automatic logic [31:0] bf16x2_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] high, low;
    high = fp_add({16'd0, a[31:16]}, {16'd0, b[31:16]}, 7);
    low = fp_add({16'd0, a[15:0]}, {16'd0, b[15:0]}, 7);
    return {high[15:0], low[15:0]};
  endfunction

  // New value of a word; unknown opcodes leave it unchanged
  function automatic logic [31:0] apply(input logic [3:0] opcode, input logic [31:0] old,
                                        input logic [31:0] operand, input logic [31:0] compare);
    case (opcode)
      OP_ADD: return old + operand;
      OP_SMIN: return ($signed(old) < $signed(operand)) ? old : operand;
      OP_SMAX: return ($signed(old) > $signed(operand)) ? old : operand;
      OP_UMIN: return (old < operand) ? old : operand;
      OP_UMAX: return (old > operand) ? old : operand;
      OP_AND: return old & operand;
      OP_OR: return old | operand;
      OP_XOR: return old ^ operand;
      OP_XCHG: return operand;
      OP_CAS: return (old == compare) ? operand : old;
      OP_FADD: return fp32_add(old, operand);
      OP_BFADD: return bf16x2_add(old, operand);
      default: return old;
    endcase
  endfunction

endpackage
