// Bank issue stage

module asu_bank_issue
  import asu_pkg::*;
#(
  parameter int ENTRY_W = 3,
  parameter int FREE_W = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // New request at the head of the input queue
  input  logic                   new_valid,
  input  logic [BANK_REQ_W-1:0]  new_data,
  output logic                   new_take,

  // Oldest woken replay
  input  logic                   replay_valid,
  input  logic [BANK_REQ_W-1:0]  replay_data,
  input  logic [ENTRY_W-1:0]     replay_entry,
  input  logic                   replay_error,
  output logic                   replay_take,
  input  logic [FREE_W-1:0]      replay_free,

  // Fill ops
  input  logic                   fill_request,
  input  logic                   fill_row,
  input  logic [LINE_ADDR_W-1:0] fill_line,
  output logic                   fill_take,

  // Eviction ops
  input  logic                   evict_ready,
  input  logic                   evict_second,
  input  logic                   evict_hold,
  input  logic [LINE_ADDR_W-1:0] evict_line,
  input  logic [INDEX_W-1:0]     evict_next_index,
  input  logic                   evict_victim_dirty,
  output logic                   evict_take,

  // Pipeline state
  input  logic                   m_new,
  input  logic                   m_fp,
  input  logic [9:0]             m_key,
  input  logic                   rd_new,
  input  logic [4:0]             stage_busy,
  input  logic [INDEX_W-1:0]     stage_index [5],

  // Response credits
  input  logic                   rsp_credit,
  input  logic                   credit_return,

  // Issue register
  output logic                   is_valid,
  output logic                   is_atomic,
  output logic                   is_replay,
  output logic                   is_evict,
  output logic                   is_fill,
  output logic                   is_error,
  output logic                   is_victim_dirty,
  output logic [ENTRY_W-1:0]     is_entry,
  output logic [BANK_REQ_W-1:0]  is_data,

  // Macro ports driven from the issue register
  output logic                   tag_enable,
  output logic                   tag_write,
  output logic [INDEX_W-1:0]     tag_index,
  output logic [TAG_W-1:0]       tag_value,
  output logic [3:0]             read_columns,
  output logic [6:0]             read_row
);

  localparam int CREDITS = RESPONSE_ENTRIES;

  logic                  is_valid_q;
  logic                  is_atomic_q;
  logic                  is_replay_q;
  logic                  is_evict_q;
  logic                  is_fill_q;
  logic                  is_error_q;
  logic                  is_clk;
  logic [BANK_REQ_W-1:0] is_data_q;
  logic [ENTRY_W-1:0]    is_entry_q;
  logic                  is_victim_dirty_q;
  logic [9:0]            is_key;
  logic [3:0]            is_opcode;
  logic                  is_fp;

  logic                  rsp_credit_q;
  logic [RESPONSE_COUNT_W-1:0] credit_q;
  logic [RESPONSE_COUNT_W-1:0] credit_kept;
  logic                  credit_ok;

  logic [9:0]            new_key;
  logic [9:0]            replay_key;
  logic [INDEX_W-1:0]    evict_index;
  logic                  new_fp_hold;
  logic                  replay_fp_hold;
  logic                  first_open;
  logic                  later_busy;
  logic                  later_busy_q;
  logic                  is_new;
  logic [1:0]            new_in_flight;
  logic                  room_ok;
  logic                  lower_open;
  logic                  second_go;
  logic                  fill_go;
  logic                  replay_go;
  logic                  first_go;
  logic                  new_go;
  logic                  any_go;
  logic                  any_waiting;
  logic [BANK_REQ_W-1:0] op_data;
  logic [BANK_REQ_W-1:0] next_data;
  logic [3:0]            next_read_columns;
  logic [3:0]            is_read_columns_q;

  assign is_key = is_data_q[REQ_ADDR_LSB +: 10];
  assign is_opcode = is_data_q[REQ_OPCODE_LSB +: 4];
  assign is_fp = is_valid_q & is_atomic_q & ((is_opcode == OP_FADD) | (is_opcode == OP_BFADD));
  assign new_key = new_data[REQ_ADDR_LSB +: 10];
  assign replay_key = replay_data[REQ_ADDR_LSB +: 10];
  assign evict_index = evict_line[INDEX_W-1:0];

  // Hold an atomic for two cycles behind a floating-point atomic to its word
  assign new_fp_hold = (is_fp & (is_key == new_key)) | (m_fp & (m_key == new_key));
  assign replay_fp_hold = (is_fp & (is_key == replay_key)) | (m_fp & (m_key == replay_key));

  // Find an op to the eviction index between IS and write-hold. The ops
  // that will be in M to write-hold next cycle are compared one cycle early,
  // against the index that the eviction will have then.
  always_comb begin
    later_busy = is_valid_q & (is_key[9:4] == evict_next_index);
    for (int s = 0; s < 5; s++) begin
      if (stage_busy[s] && stage_index[s] == evict_next_index) begin
        later_busy = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_busy_q <= 1'b0;
    end else begin
      later_busy_q <= later_busy;
    end
  end

  // New requests give way to the first eviction op as soon as the ops
  // ahead of the issue register allow it. An op to that index in the issue
  // register then costs one empty slot, which keeps this path short.
  assign first_open = lower_open & ~replay_valid & evict_ready & ~later_busy_q;

  // Keep a replay entry for every new atomic that can still miss
  assign is_new = is_atomic_q & ~is_replay_q;
  assign new_in_flight = 2'(is_new) + 2'(m_new) + 2'(rd_new);
  assign room_ok = replay_free > FREE_W'(new_in_flight);

  assign credit_ok = credit_q != '0;

  // Choose the op: eviction op 2, fill ops, woken replays, eviction op 1,
  // then new requests
  assign second_go = evict_second;
  assign fill_go = ~evict_second & fill_request;
  assign lower_open = ~evict_second & ~fill_request;
  assign replay_go = lower_open & replay_valid & credit_ok & ~replay_fp_hold;
  assign first_go = first_open & ~(is_valid_q & (is_key[9:4] == evict_index));
  assign new_go = lower_open & ~replay_valid & ~first_open & new_valid & credit_ok & room_ok & ~new_fp_hold
                & ~(evict_hold & (new_key[9:4] == evict_index));
  assign any_go = second_go | fill_go | replay_go | first_go | new_go;

  assign new_take = new_go;
  assign replay_take = replay_go;
  assign fill_take = fill_go;
  assign evict_take = second_go | first_go;

  // Build the address of an eviction or fill op
  always_comb begin
    op_data = '0;
    if (fill_go) begin
      op_data[REQ_ADDR_LSB +: WORD_ADDR_W] = {fill_line, fill_row, 3'b000};
    end else begin
      op_data[REQ_ADDR_LSB +: WORD_ADDR_W] = {evict_line, second_go, 3'b000};
    end
  end

  // Select the payload by priority alone
  always_comb begin
    if (evict_second || fill_request || (!replay_valid && first_open)) begin
      next_data = op_data;
    end else if (replay_valid) begin
      next_data = replay_data;
    end else begin
      next_data = new_data;
    end
  end

  // Load the issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_valid_q <= 1'b0;
      is_atomic_q <= 1'b0;
      is_replay_q <= 1'b0;
      is_evict_q <= 1'b0;
      is_fill_q <= 1'b0;
      is_error_q <= 1'b0;
    end else begin
      is_valid_q <= any_go;
      is_atomic_q <= replay_go | new_go;
      is_replay_q <= replay_go;
      is_evict_q <= second_go | first_go;
      is_fill_q <= fill_go;
      is_error_q <= replay_go & replay_error;
    end
  end

  // Choose the data macros that the op reads: an eviction op reads the
  // whole row, an atomic the column of its word, an errored replay none
  always_comb begin
    next_read_columns = {4{second_go | first_go}};
    if (replay_go && !replay_error) begin
      next_read_columns[replay_key[2:1]] = 1'b1;
    end
    if (new_go) begin
      next_read_columns[new_key[2:1]] = 1'b1;
    end
  end

  // Load the column read enables beside the issue register. They open the
  // macros' read clock gates, so they come straight from these registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_read_columns_q <= '0;
    end else begin
      is_read_columns_q <= next_read_columns;
    end
  end

  // Open the payload's gate whenever an op waits, whether or not it goes,
  // so that its enable comes from the request sources and not from the late
  // issue choice. The payload is not used while the issue register is empty.
  assign any_waiting = evict_second | fill_request | replay_valid | evict_ready | new_valid;

  asu_clock_gate u_is_gate (
    .clk(clk),
    .enable(any_waiting),
    .test_enable(scan_en),
    .gated_clk(is_clk)
  );

  always_ff @(posedge is_clk) begin
    is_data_q <= next_data;
    is_entry_q <= replay_entry;
    is_victim_dirty_q <= evict_victim_dirty;
  end

  // Count response credits. The returns are summed first, so that the
  // late issue decision only picks one of two counts.
  assign credit_kept = credit_q + RESPONSE_COUNT_W'(rsp_credit_q) + RESPONSE_COUNT_W'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit_q <= 1'b0;
      credit_q <= RESPONSE_COUNT_W'(CREDITS);
    end else begin
      rsp_credit_q <= rsp_credit;
      credit_q <= (replay_go | new_go) ? credit_kept - 1'b1 : credit_kept;
    end
  end

  assign is_valid = is_valid_q;
  assign is_atomic = is_atomic_q;
  assign is_replay = is_replay_q;
  assign is_evict = is_evict_q;
  assign is_fill = is_fill_q;
  assign is_error = is_error_q;
  assign is_victim_dirty = is_victim_dirty_q;
  assign is_entry = is_entry_q;
  assign is_data = is_data_q;

  // Drive the tag port and the data read port
  assign tag_enable = (is_atomic_q & ~is_error_q) | is_evict_q;
  assign tag_write = is_evict_q & is_key[3];
  assign tag_index = is_key[9:4];
  assign tag_value = is_data_q[REQ_ADDR_LSB + 10 +: TAG_W];
  assign read_columns = is_read_columns_q;
  assign read_row = is_key[9:3];

endmodule
