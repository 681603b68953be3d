// Integer atomic ALU

module asu_bank_int_alu
  import asu_pkg::*;
(
  input  logic [3:0]  opcode,
  input  logic [31:0] old_value,
  input  logic [31:0] operand,
  input  logic [31:0] compare,
  output logic [31:0] result
);

  logic signed_less;
  logic unsigned_less;
  logic compare_equal;

  assign signed_less = $signed(old_value) < $signed(operand);
  assign unsigned_less = old_value < operand;
  assign compare_equal = old_value == compare;

  // Select the new value
  always_comb begin
    case (opcode)
      OP_ADD: result = old_value + operand;
      OP_SMIN: result = signed_less ? old_value : operand;
      OP_SMAX: result = signed_less ? operand : old_value;
      OP_UMIN: result = unsigned_less ? old_value : operand;
      OP_UMAX: result = unsigned_less ? operand : old_value;
      OP_AND: result = old_value & operand;
      OP_OR: result = old_value | operand;
      OP_XOR: result = old_value ^ operand;
      OP_XCHG: result = operand;
      OP_CAS: result = compare_equal ? operand : old_value;
      default: result = old_value;
    endcase
  end

endmodule
