// Same-word forwarding network

module asu_bank_forward (
  // Word keys (addr[11:2]) and write flags of the stages
  input  logic [9:0]  is_key,
  input  logic [9:0]  m_key,
  input  logic [9:0]  rd_key,
  input  logic [9:0]  ex1_key,
  input  logic [9:0]  ex2_key,
  input  logic [9:0]  ex3_key,
  input  logic        rd_writes,
  input  logic        ex1_writes,
  input  logic        ex2_writes,
  input  logic        ex3_writes,

  // Matches for the read stage, registered with the op in M
  output logic [3:0]  read_match,

  // One-hot ALU input select (EX1, EX3, read value), registered with the op in RD
  output logic [2:0]  alu_select,

  // Value into RD: EX1, EX2, EX3, write-hold, else the macro word
  input  logic [3:0]  m_read_match,
  input  logic [31:0] ex1_result,
  input  logic [31:0] ex2_result,
  input  logic [31:0] ex3_result,
  input  logic [31:0] hold_result,
  input  logic [31:0] macro_word,
  output logic [31:0] read_value,

  // Old value at the ALU input, and a copy for the floating-point adder
  // that has its own select registers
  input  logic [2:0]  rd_alu_select,
  input  logic [2:0]  rd_fp_select,
  input  logic [31:0] rd_value,
  output logic [31:0] alu_value,
  output logic [31:0] fp_value
);

  logic [2:0] alu_match;

  // Compare the op in IS with the ops that will be in EX1, EX2, EX3 and
  // write-hold when it forms RD
  assign read_match[0] = rd_writes & (is_key == rd_key);
  assign read_match[1] = ex1_writes & (is_key == ex1_key);
  assign read_match[2] = ex2_writes & (is_key == ex2_key);
  assign read_match[3] = ex3_writes & (is_key == ex3_key);

  // Compare the op in M with the ops that will be in EX1, EX2 and EX3 when
  // it reaches the ALU
  assign alu_match[0] = rd_writes & (m_key == rd_key);
  assign alu_match[1] = ex1_writes & (m_key == ex1_key);
  assign alu_match[2] = ex2_writes & (m_key == ex2_key);

  // Take the youngest match into RD
  always_comb begin
    if (m_read_match[0]) begin
      read_value = ex1_result;
    end else if (m_read_match[1]) begin
      read_value = ex2_result;
    end else if (m_read_match[2]) begin
      read_value = ex3_result;
    end else if (m_read_match[3]) begin
      read_value = hold_result;
    end else begin
      read_value = macro_word;
    end
  end

  // Bypass into the ALU. A floating-point result is final only in EX3, so
  // EX3 replaces the value that RD took from EX2, unless a younger integer
  // result to the same word was taken already. The select is decoded here,
  // a cycle ahead, so that RD sees one level of multiplexer.
  assign alu_select[0] = alu_match[0];
  assign alu_select[1] = ~alu_match[0] & alu_match[2] & ~alu_match[1];
  assign alu_select[2] = ~alu_select[0] & ~alu_select[1];

  assign alu_value = ({32{rd_alu_select[0]}} & ex1_result)
                   | ({32{rd_alu_select[1]}} & ex3_result)
                   | ({32{rd_alu_select[2]}} & rd_value);
  assign fp_value = ({32{rd_fp_select[0]}} & ex1_result)
                  | ({32{rd_fp_select[1]}} & ex3_result)
                  | ({32{rd_fp_select[2]}} & rd_value);

endmodule
