// Bank read-modify-write pipeline

module asu_bank_pipeline
  import asu_pkg::*;
#(
  parameter int ENTRY_W = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Issue register
  input  logic                  is_valid,
  input  logic                  is_atomic,
  input  logic                  is_replay,
  input  logic                  is_evict,
  input  logic                  is_fill,
  input  logic                  is_error,
  input  logic                  is_victim_dirty,
  input  logic [ENTRY_W-1:0]    is_entry,
  input  logic [BANK_REQ_W-1:0] is_data,

  // Tag and data lookup of the op in M
  output logic [INDEX_W-1:0]    m_index,
  output logic [TAG_W-1:0]      m_tag,
  input  logic                  m_tag_hit,
  output logic [1:0]            m_column,
  output logic                  m_word,
  input  logic [31:0]           m_macro_word,

  // Eviction ops in M
  output logic                  m_evict_first,
  output logic                  m_evict_second,
  output logic                  m_victim_dirty,

  // Stage state for the issue checks
  output logic                  m_new,
  output logic                  m_fp,
  output logic [9:0]            m_key,
  output logic                  rd_new,
  output logic [4:0]            stage_busy,
  output logic [INDEX_W-1:0]    stage_index [5],

  // Result at RD, for the replay queue
  output logic                  rd_new_miss,
  output logic                  rd_replay_done,
  output logic                  rd_replay_miss,
  output logic [ENTRY_W-1:0]    rd_entry,
  output logic [BANK_REQ_W-1:0] rd_data,
  output logic                  rd_miss,

  // Data macro write from EX3
  output logic [3:0]            write_columns,
  output logic                  write_fill,
  output logic [6:0]            write_row,
  output logic                  write_word,
  output logic [31:0]           write_result,
  output logic                  dirty_set,
  output logic [INDEX_W-1:0]    dirty_index,

  // Second fill op in write-hold
  output logic                  fill_done,

  // Response register
  output logic                  rsp_valid,
  output logic [BANK_RSP_W-1:0] rsp_data,

  output logic                  stat_miss
);

  // M stage
  logic                  m_atomic_q;
  logic                  m_new_q;
  logic                  m_replay_q;
  logic                  m_evict_q;
  logic                  m_fill_q;
  logic                  m_error_q;
  logic                  m_valid;
  logic                  m_clk;
  logic [BANK_REQ_W-1:0] m_data_q;
  logic [ENTRY_W-1:0]    m_entry_q;
  logic                  m_victim_dirty_q;
  logic [3:0]            m_read_match_q;
  logic [3:0]            is_read_match;
  logic [9:0]            is_key;
  logic [3:0]            m_opcode;
  logic                  m_known;
  logic                  m_lookup_hit;

  // RD stage
  logic                  rd_new_q;
  logic                  rd_replay_q;
  logic                  rd_hit_q;
  logic                  rd_retire_q;
  logic                  rd_writes_q;
  logic                  rd_fp_q;
  logic                  rd_fill_q;
  logic                  rd_valid_q;
  logic                  rd_clk;
  logic [BANK_REQ_W-1:0] rd_data_q;
  logic [ENTRY_W-1:0]    rd_entry_q;
  logic [31:0]           rd_value_q;
  logic [2:0]            rd_alu_select_q;
  logic [2:0]            rd_fp_select_q;
  logic [2:0]            m_alu_select;
  logic [31:0]           m_read_value;
  logic [9:0]            rd_key;
  logic [3:0]            rd_opcode;
  logic                  rd_done;
  logic                  rd_advance;

  // ALU stage
  logic [31:0]           alu_value;
  logic [31:0]           fp_value;
  logic                  fp_operand_clk;
  logic [31:0]           rd_fp_operand_q;
  logic                  alu_input_clk;
  logic [OP_CAS:0]       m_operation;
  logic [OP_CAS:0]       rd_operation_q;
  logic [31:0]           rd_alu_operand_q;
  logic [31:0]           rd_alu_compare_q;
  logic [31:0]           int_result;
  logic                  rsp_valid_q;
  logic                  rsp_clk;
  logic [BANK_RSP_W-1:0] rsp_data_q;
  logic [1:0]            rsp_status;
  logic                  stat_miss_q;

  // EX stages and write-hold
  logic                  ex1_writes_q;
  logic                  ex1_fp_q;
  logic                  ex1_fill_q;
  logic                  ex1_clk;
  logic [9:0]            ex1_key_q;
  logic [31:0]           ex1_result_q;
  logic                  ex2_writes_q;
  logic                  ex2_fp_q;
  logic                  ex2_fill_q;
  logic                  ex2_clk;
  logic [9:0]            ex2_key_q;
  logic [31:0]           ex2_result_q;
  logic                  ex3_writes_q;
  logic                  ex3_fill_q;
  logic [3:0]            ex2_write_columns;
  logic [3:0]            ex3_write_columns_q;
  logic                  ex3_clk;
  logic [9:0]            ex3_key_q;
  logic [31:0]           ex3_result_q;
  logic [31:0]           fp_result;
  logic                  hold_fill_last_q;
  logic                  hold_clk;
  logic [31:0]           hold_result_q;

  assign is_key = is_data[REQ_ADDR_LSB +: 10];

  // Move the issue register into M
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_atomic_q <= 1'b0;
      m_new_q <= 1'b0;
      m_replay_q <= 1'b0;
      m_evict_q <= 1'b0;
      m_fill_q <= 1'b0;
      m_error_q <= 1'b0;
    end else begin
      m_atomic_q <= is_valid & is_atomic;
      m_new_q <= is_valid & is_atomic & ~is_replay;
      m_replay_q <= is_valid & is_atomic & is_replay;
      m_evict_q <= is_valid & is_evict;
      m_fill_q <= is_valid & is_fill;
      m_error_q <= is_valid & is_atomic & is_error;
    end
  end

  asu_clock_gate u_m_gate (
    .clk(clk),
    .enable(is_valid),
    .test_enable(scan_en),
    .gated_clk(m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_data_q <= is_data;
    m_entry_q <= is_entry;
    m_victim_dirty_q <= is_victim_dirty;
    m_read_match_q <= is_read_match;
  end

  assign m_valid = m_atomic_q | m_evict_q | m_fill_q;
  assign m_key = m_data_q[REQ_ADDR_LSB +: 10];
  assign m_index = m_key[9:4];
  assign m_tag = m_data_q[REQ_ADDR_LSB + 10 +: TAG_W];
  assign m_column = m_key[2:1];
  assign m_word = m_key[0];
  assign m_opcode = m_data_q[REQ_OPCODE_LSB +: 4];
  assign m_known = m_opcode <= OP_BFADD;
  assign m_fp = m_atomic_q & ((m_opcode == OP_FADD) | (m_opcode == OP_BFADD));
  assign m_evict_first = m_evict_q & ~m_key[3];
  assign m_evict_second = m_evict_q & m_key[3];
  assign m_victim_dirty = m_victim_dirty_q;

  // An errored replay retires without a lookup
  assign m_lookup_hit = m_tag_hit & ~m_error_q;

  // Forward into RD
  asu_bank_forward u_forward (
    .is_key(is_key),
    .m_key(m_key),
    .rd_key(rd_key),
    .ex1_key(ex1_key_q),
    .ex2_key(ex2_key_q),
    .ex3_key(ex3_key_q),
    .rd_writes(rd_writes_q),
    .ex1_writes(ex1_writes_q),
    .ex2_writes(ex2_writes_q),
    .ex3_writes(ex3_writes_q),
    .read_match(is_read_match),
    .alu_select(m_alu_select),
    .m_read_match(m_read_match_q),
    .ex1_result(ex1_result_q),
    .ex2_result(ex2_result_q),
    .ex3_result(ex3_result_q),
    .hold_result(hold_result_q),
    .macro_word(m_macro_word),
    .read_value(m_read_value),
    .rd_alu_select(rd_alu_select_q),
    .rd_fp_select(rd_fp_select_q),
    .rd_value(rd_value_q),
    .alu_value(alu_value),
    .fp_value(fp_value)
  );

  // Move M into RD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_new_q <= 1'b0;
      rd_replay_q <= 1'b0;
      rd_hit_q <= 1'b0;
      rd_retire_q <= 1'b0;
      rd_writes_q <= 1'b0;
      rd_fp_q <= 1'b0;
      rd_fill_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      rd_new_q <= m_new_q;
      rd_replay_q <= m_replay_q;
      rd_hit_q <= m_atomic_q & m_lookup_hit;
      rd_retire_q <= m_error_q;
      rd_writes_q <= m_atomic_q & m_lookup_hit & m_known;
      rd_fp_q <= m_fp & m_lookup_hit;
      rd_fill_q <= m_fill_q;
      rd_valid_q <= m_valid;
    end
  end

  asu_clock_gate u_rd_gate (
    .clk(clk),
    .enable(m_valid),
    .test_enable(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data_q <= m_data_q;
    rd_entry_q <= m_entry_q;
    rd_value_q <= m_read_value;
    rd_alu_select_q <= m_alu_select;
    rd_fp_select_q <= m_alu_select & {3{m_fp}};
  end

  // Keep a copy of the operand for the floating-point adder, which takes
  // the load of its align stage off the RD register
  asu_clock_gate u_fp_operand_gate (
    .clk(clk),
    .enable(m_fp),
    .test_enable(scan_en),
    .gated_clk(fp_operand_clk)
  );

  always_ff @(posedge fp_operand_clk) begin
    rd_fp_operand_q <= m_data_q[REQ_OPERAND_LSB +: 32];
  end

  // Give the integer ALU its own decoded opcode and input copies, so that
  // RD holds only the old value's bypass in front of the ALU
  always_comb begin
    for (int op = 0; op <= OP_CAS; op++) begin
      m_operation[op] = m_opcode == 4'(op);
    end
  end

  asu_clock_gate u_alu_input_gate (
    .clk(clk),
    .enable(m_atomic_q),
    .test_enable(scan_en),
    .gated_clk(alu_input_clk)
  );

  always_ff @(posedge alu_input_clk) begin
    rd_operation_q <= m_operation;
    rd_alu_operand_q <= m_data_q[REQ_OPERAND_LSB +: 32];
    rd_alu_compare_q <= m_data_q[REQ_COMPARE_LSB +: 32];
  end

  assign rd_key = rd_data_q[REQ_ADDR_LSB +: 10];
  assign rd_opcode = rd_data_q[REQ_OPCODE_LSB +: 4];
  assign rd_done = rd_hit_q | rd_retire_q;
  assign rd_miss = (rd_new_q | rd_replay_q) & ~rd_done;
  assign rd_new = rd_new_q;
  assign rd_new_miss = rd_new_q & ~rd_done;
  assign rd_replay_done = rd_replay_q & rd_done;
  assign rd_replay_miss = rd_replay_q & ~rd_done;
  assign rd_entry = rd_entry_q;
  assign rd_data = rd_data_q;

  // Execute
  asu_bank_int_alu u_int_alu (
    .operation(rd_operation_q),
    .old_value(alu_value),
    .operand(rd_alu_operand_q),
    .compare(rd_alu_compare_q),
    .result(int_result)
  );

  asu_bank_fp_add u_fp_add (
    .clk(clk),
    .scan_en(scan_en),
    .align_enable(rd_fp_q),
    .align_bf16(rd_opcode == OP_BFADD),
    .old_value(fp_value),
    .operand(rd_fp_operand_q),
    .add_enable(ex1_fp_q),
    .result(fp_result)
  );

  // Send the old value
  assign rsp_status = rd_retire_q ? STATUS_FILL_ERROR : ((rd_opcode > OP_BFADD) ? STATUS_BAD_OPCODE : STATUS_OK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      stat_miss_q <= 1'b0;
    end else begin
      rsp_valid_q <= rd_done;
      stat_miss_q <= rd_new_miss;
    end
  end

  asu_clock_gate u_rsp_gate (
    .clk(clk),
    .enable(rd_done),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data_q[31:0] <= rd_retire_q ? 32'd0 : alu_value;
    rsp_data_q[RSP_TAG_LSB +: REQ_TAG_W] <= rd_data_q[REQ_TAG_LSB +: REQ_TAG_W];
    rsp_data_q[RSP_STATUS_LSB +: 2] <= rsp_status;
    rsp_data_q[BANK_RSP_PLANE_LSB +: PLANE_W] <= rd_data_q[BANK_REQ_PLANE_LSB +: PLANE_W];
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_data_q;
  assign stat_miss = stat_miss_q;

  // EX1
  assign rd_advance = rd_writes_q | rd_fill_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex1_writes_q <= 1'b0;
      ex1_fp_q <= 1'b0;
      ex1_fill_q <= 1'b0;
    end else begin
      ex1_writes_q <= rd_writes_q;
      ex1_fp_q <= rd_fp_q;
      ex1_fill_q <= rd_fill_q;
    end
  end

  asu_clock_gate u_ex1_gate (
    .clk(clk),
    .enable(rd_advance),
    .test_enable(scan_en),
    .gated_clk(ex1_clk)
  );

  always_ff @(posedge ex1_clk) begin
    ex1_key_q <= rd_key;
    ex1_result_q <= int_result;
  end

  // EX2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex2_writes_q <= 1'b0;
      ex2_fp_q <= 1'b0;
      ex2_fill_q <= 1'b0;
    end else begin
      ex2_writes_q <= ex1_writes_q;
      ex2_fp_q <= ex1_fp_q;
      ex2_fill_q <= ex1_fill_q;
    end
  end

  asu_clock_gate u_ex2_gate (
    .clk(clk),
    .enable(ex1_writes_q | ex1_fill_q),
    .test_enable(scan_en),
    .gated_clk(ex2_clk)
  );

  always_ff @(posedge ex2_clk) begin
    ex2_key_q <= ex1_key_q;
    ex2_result_q <= ex1_result_q;
  end

  // EX3, the floating-point result is final here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex3_writes_q <= 1'b0;
      ex3_fill_q <= 1'b0;
    end else begin
      ex3_writes_q <= ex2_writes_q;
      ex3_fill_q <= ex2_fill_q;
    end
  end

  // Load the column write enables of EX3: a fill writes the whole row, an
  // atomic the column of its word. They open the macros' write clock gates,
  // so they come straight from these registers.
  always_comb begin
    ex2_write_columns = {4{ex2_fill_q}};
    if (ex2_writes_q) begin
      ex2_write_columns[ex2_key_q[2:1]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex3_write_columns_q <= '0;
    end else begin
      ex3_write_columns_q <= ex2_write_columns;
    end
  end

  asu_clock_gate u_ex3_gate (
    .clk(clk),
    .enable(ex2_writes_q | ex2_fill_q),
    .test_enable(scan_en),
    .gated_clk(ex3_clk)
  );

  always_ff @(posedge ex3_clk) begin
    ex3_key_q <= ex2_key_q;
    ex3_result_q <= ex2_fp_q ? fp_result : ex2_result_q;
  end

  // Write the data macros and the dirty bit
  assign write_columns = ex3_write_columns_q;
  assign write_fill = ex3_fill_q;
  assign write_row = ex3_key_q[9:3];
  assign write_word = ex3_key_q[0];
  assign write_result = ex3_result_q;
  assign dirty_set = ex3_writes_q;
  assign dirty_index = ex3_key_q[9:4];

  // Write-hold, for forwarding and for the end of a fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_fill_last_q <= 1'b0;
    end else begin
      hold_fill_last_q <= ex3_fill_q & ex3_key_q[3];
    end
  end

  asu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(ex3_writes_q),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_result_q <= ex3_result_q;
  end

  assign fill_done = hold_fill_last_q;

  // Report stage occupancy for the eviction check
  assign m_new = m_new_q;
  assign stage_busy[0] = m_valid;
  assign stage_busy[1] = rd_valid_q;
  assign stage_busy[2] = ex1_writes_q | ex1_fill_q;
  assign stage_busy[3] = ex2_writes_q | ex2_fill_q;
  assign stage_busy[4] = ex3_writes_q | ex3_fill_q;
  assign stage_index[0] = m_index;
  assign stage_index[1] = rd_key[9:4];
  assign stage_index[2] = ex1_key_q[9:4];
  assign stage_index[3] = ex2_key_q[9:4];
  assign stage_index[4] = ex3_key_q[9:4];

endmodule
