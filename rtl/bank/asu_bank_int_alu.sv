// Integer atomic ALU

module asu_bank_int_alu
  import asu_pkg::*;
(
  // One-hot operation, indexed by opcode; none set keeps the old value
  input  logic [OP_CAS:0] operation,
  input  logic [31:0]     old_value,
  input  logic [31:0]     operand,
  input  logic [31:0]     compare,
  output logic [31:0]     result
);

  logic        unsigned_less;
  logic        signed_less;
  logic        compare_equal;
  logic        keep;
  logic        take_operand;
  logic        take_old;

  assign unsigned_less = old_value < operand;
  assign signed_less = (old_value[31] ^ operand[31]) ? old_value[31] : unsigned_less;
  assign compare_equal = old_value == compare;

  // Choose between the two inputs for min, max, exchange and compare-and-swap
  assign keep = ~(|operation);
  assign take_operand = operation[OP_XCHG]
                      | (operation[OP_SMIN] & ~signed_less)
                      | (operation[OP_SMAX] & signed_less)
                      | (operation[OP_UMIN] & ~unsigned_less)
                      | (operation[OP_UMAX] & unsigned_less)
                      | (operation[OP_CAS] & compare_equal);
  assign take_old = keep
                  | (operation[OP_SMIN] & signed_less)
                  | (operation[OP_SMAX] & ~signed_less)
                  | (operation[OP_UMIN] & unsigned_less)
                  | (operation[OP_UMAX] & ~unsigned_less)
                  | (operation[OP_CAS] & ~compare_equal);

  // Select the new value
  assign result = ({32{operation[OP_ADD]}} & (old_value + operand))
                | ({32{operation[OP_AND]}} & (old_value & operand))
                | ({32{operation[OP_OR]}} & (old_value | operand))
                | ({32{operation[OP_XOR]}} & (old_value ^ operand))
                | ({32{take_operand}} & operand)
                | ({32{take_old}} & old_value);

endmodule
