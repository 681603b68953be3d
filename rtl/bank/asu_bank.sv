// Bank partition

module asu_bank
  import asu_pkg::*;
#(
  parameter int REPLAY_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  input  logic                   req_valid,
  input  logic [BANK_REQ_W-1:0]  req_data,
  output logic                   req_credit,

  output logic                   rsp_valid,
  output logic [BANK_RSP_W-1:0]  rsp_data,
  input  logic                   rsp_credit,

  output logic                   fill_req_valid,
  output logic [LINE_ADDR_W-1:0] fill_req_line,
  input  logic                   fill_req_credit,
  input  logic                   fill_valid,
  input  logic [63:0]            fill_data,
  input  logic                   fill_error,
  output logic                   fill_credit,

  output logic                   evict_req,
  output logic [LINE_ADDR_W-1:0] evict_line,
  input  logic                   evict_grant,
  output logic                   evict_valid,
  output logic [63:0]            evict_data,

  output logic                   stat_miss
);

  localparam int ENTRY_W = $clog2(REPLAY_DEPTH);
  localparam int FREE_W = $clog2(REPLAY_DEPTH + 1);

  // Input queue
  logic                   new_valid;
  logic [BANK_REQ_W-1:0]  new_data;
  logic                   new_take;

  // Replay queue
  logic                   replay_valid;
  logic [BANK_REQ_W-1:0]  replay_data;
  logic [ENTRY_W-1:0]     replay_entry;
  logic                   replay_error;
  logic                   replay_take;
  logic [FREE_W-1:0]      replay_free;
  logic                   miss_valid;
  logic [LINE_ADDR_W-1:0] miss_line;

  // Miss unit
  logic                   pending_set;
  logic [INDEX_W-1:0]     pending_set_index;
  logic [INDEX_W-1:0]     victim_index;
  logic                   victim_dirty;
  logic                   evict_reserve;
  logic                   evict_ready;
  logic                   evict_second;
  logic                   evict_hold;
  logic [LINE_ADDR_W-1:0] evict_op_line;
  logic [INDEX_W-1:0]     evict_next_index;
  logic                   evict_victim_dirty;
  logic                   evict_take;
  logic                   evict_cancel;
  logic                   evict_busy;
  logic [LINE_ADDR_W-1:0] evict_buffer_line;
  logic [LINE_ADDR_W-1:0] fill_line;
  logic                   wake_valid;
  logic [LINE_ADDR_W-1:0] wake_line;
  logic                   wake_error;
  logic                   valid_set;

  // Fill buffer
  logic                   fill_request;
  logic                   fill_row;
  logic                   fill_take;
  logic                   fill_done;
  logic                   fill_line_error;
  logic [255:0]           fill_row_data;

  // Issue register and macro ports
  logic                   is_valid;
  logic                   is_atomic;
  logic                   is_replay;
  logic                   is_evict;
  logic                   is_fill;
  logic                   is_error;
  logic                   is_victim_dirty;
  logic [ENTRY_W-1:0]     is_entry;
  logic [BANK_REQ_W-1:0]  is_data;
  logic                   tag_enable;
  logic                   tag_write;
  logic [INDEX_W-1:0]     tag_index;
  logic [TAG_W-1:0]       tag_value;
  logic [3:0]             read_columns;
  logic [6:0]             read_row;

  // Pipeline
  logic [INDEX_W-1:0]     m_index;
  logic [TAG_W-1:0]       m_tag;
  logic                   m_tag_hit;
  logic [TAG_W-1:0]       m_read_tag;
  logic [1:0]             m_column;
  logic                   m_word;
  logic [31:0]            m_macro_word;
  logic [255:0]           m_row_data;
  logic                   m_evict_first;
  logic                   m_evict_second;
  logic                   m_victim_dirty;
  logic                   m_new;
  logic                   m_fp;
  logic [9:0]             m_key;
  logic                   rd_new;
  logic [4:0]             stage_busy;
  logic [INDEX_W-1:0]     stage_index [5];
  logic                   rd_new_miss;
  logic                   rd_replay_done;
  logic                   rd_replay_miss;
  logic [ENTRY_W-1:0]     rd_entry;
  logic [BANK_REQ_W-1:0]  rd_data;
  logic                   rd_miss;
  logic                   rd_pending;
  logic [3:0]             write_columns;
  logic                   write_fill;
  logic [6:0]             write_row;
  logic                   write_word;
  logic [31:0]            write_result;
  logic                   dirty_set;
  logic [INDEX_W-1:0]     dirty_index;

  logic                   reset_pin_q;

  // Chains are stitched in the netlist
  assign scan_out = '0;

  // Register the reset pin once, so that the reset tree of the partition
  // gets a full cycle after the top-level wire. The register has no reset.
  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
  end

  asu_bank_input_queue u_input_queue (
    .clk(clk),
    .rst_n(reset_pin_q),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .head_valid(new_valid),
    .head_data(new_data),
    .take(new_take)
  );

  asu_bank_issue #(
    .ENTRY_W(ENTRY_W),
    .FREE_W(FREE_W)
  ) u_issue (
    .clk(clk),
    .rst_n(reset_pin_q),
    .scan_en(scan_en),
    .new_valid(new_valid),
    .new_data(new_data),
    .new_take(new_take),
    .replay_valid(replay_valid),
    .replay_data(replay_data),
    .replay_entry(replay_entry),
    .replay_error(replay_error),
    .replay_take(replay_take),
    .replay_free(replay_free),
    .fill_request(fill_request),
    .fill_row(fill_row),
    .fill_line(fill_line),
    .fill_take(fill_take),
    .evict_ready(evict_ready),
    .evict_second(evict_second),
    .evict_hold(evict_hold),
    .evict_line(evict_op_line),
    .evict_next_index(evict_next_index),
    .evict_victim_dirty(evict_victim_dirty),
    .evict_take(evict_take),
    .m_new(m_new),
    .m_fp(m_fp),
    .m_key(m_key),
    .rd_new(rd_new),
    .stage_busy(stage_busy),
    .stage_index(stage_index),
    .rsp_credit(rsp_credit),
    .credit_return(rd_miss),
    .is_valid(is_valid),
    .is_atomic(is_atomic),
    .is_replay(is_replay),
    .is_evict(is_evict),
    .is_fill(is_fill),
    .is_error(is_error),
    .is_victim_dirty(is_victim_dirty),
    .is_entry(is_entry),
    .is_data(is_data),
    .tag_enable(tag_enable),
    .tag_write(tag_write),
    .tag_index(tag_index),
    .tag_value(tag_value),
    .read_columns(read_columns),
    .read_row(read_row)
  );

  asu_bank_tag_array u_tag_array (
    .clk(clk),
    .rst_n(reset_pin_q),
    .scan_en(scan_en),
    .port_enable(tag_enable),
    .port_write(tag_write),
    .port_index(tag_index),
    .port_tag(tag_value),
    .lookup_index(m_index),
    .lookup_tag(m_tag),
    .lookup_hit(m_tag_hit),
    .read_tag(m_read_tag),
    .victim_index(victim_index),
    .victim_dirty(victim_dirty),
    .pending_index(rd_data[REQ_ADDR_LSB + 4 +: INDEX_W]),
    .pending(rd_pending),
    .dirty_set(dirty_set),
    .dirty_index(dirty_index),
    .valid_set(valid_set),
    .valid_set_index(wake_line[INDEX_W-1:0]),
    .invalidate(m_evict_second & ~evict_cancel),
    .invalidate_index(m_index),
    .pending_set(pending_set),
    .pending_set_index(pending_set_index),
    .pending_clear(wake_valid),
    .pending_clear_index(wake_line[INDEX_W-1:0])
  );

  asu_bank_data_array u_data_array (
    .clk(clk),
    .scan_en(scan_en),
    .read_columns(read_columns),
    .read_row(read_row),
    .lookup_column(m_column),
    .lookup_word(m_word),
    .lookup_data(m_macro_word),
    .row_data(m_row_data),
    .write_columns(write_columns),
    .write_fill(write_fill),
    .write_row(write_row),
    .write_word(write_word),
    .write_result(write_result),
    .fill_data(fill_row_data)
  );

  asu_bank_pipeline #(
    .ENTRY_W(ENTRY_W)
  ) u_pipeline (
    .clk(clk),
    .rst_n(reset_pin_q),
    .scan_en(scan_en),
    .is_valid(is_valid),
    .is_atomic(is_atomic),
    .is_replay(is_replay),
    .is_evict(is_evict),
    .is_fill(is_fill),
    .is_error(is_error),
    .is_victim_dirty(is_victim_dirty),
    .is_entry(is_entry),
    .is_data(is_data),
    .m_index(m_index),
    .m_tag(m_tag),
    .m_tag_hit(m_tag_hit),
    .m_column(m_column),
    .m_word(m_word),
    .m_macro_word(m_macro_word),
    .m_evict_first(m_evict_first),
    .m_evict_second(m_evict_second),
    .m_victim_dirty(m_victim_dirty),
    .m_new(m_new),
    .m_fp(m_fp),
    .m_key(m_key),
    .rd_new(rd_new),
    .stage_busy(stage_busy),
    .stage_index(stage_index),
    .rd_new_miss(rd_new_miss),
    .rd_replay_done(rd_replay_done),
    .rd_replay_miss(rd_replay_miss),
    .rd_entry(rd_entry),
    .rd_data(rd_data),
    .rd_miss(rd_miss),
    .write_columns(write_columns),
    .write_fill(write_fill),
    .write_row(write_row),
    .write_word(write_word),
    .write_result(write_result),
    .dirty_set(dirty_set),
    .dirty_index(dirty_index),
    .fill_done(fill_done),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .stat_miss(stat_miss)
  );

  asu_bank_replay_queue #(
    .DEPTH(REPLAY_DEPTH),
    .ENTRY_W(ENTRY_W),
    .FREE_W(FREE_W)
  ) u_replay_queue (
    .clk(clk),
    .rst_n(reset_pin_q),
    .scan_en(scan_en),
    .enqueue(rd_new_miss),
    .rd_data(rd_data),
    .rd_replay_done(rd_replay_done),
    .rd_replay_miss(rd_replay_miss),
    .rd_entry(rd_entry),
    .rd_pending(rd_pending),
    .wake_valid(wake_valid),
    .wake_line(wake_line),
    .wake_error(wake_error),
    .pending_set(pending_set),
    .pending_set_index(pending_set_index),
    .issue_valid(replay_valid),
    .issue_data(replay_data),
    .issue_entry(replay_entry),
    .issue_error(replay_error),
    .issue_take(replay_take),
    .miss_valid(miss_valid),
    .miss_line(miss_line),
    .free_count(replay_free)
  );

  asu_bank_miss_unit u_miss_unit (
    .clk(clk),
    .rst_n(reset_pin_q),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_line(miss_line),
    .pending_set(pending_set),
    .pending_set_index(pending_set_index),
    .victim_index(victim_index),
    .victim_dirty(victim_dirty),
    .evict_busy(evict_busy),
    .evict_buffer_line(evict_buffer_line),
    .evict_reserve(evict_reserve),
    .evict_ready(evict_ready),
    .evict_second(evict_second),
    .evict_hold(evict_hold),
    .evict_line(evict_op_line),
    .evict_next_index(evict_next_index),
    .evict_victim_dirty(evict_victim_dirty),
    .evict_take(evict_take),
    .m_evict_first(m_evict_first),
    .m_line_present(m_tag_hit),
    .evict_cancel(evict_cancel),
    .fill_done(fill_done),
    .fill_error(fill_line_error),
    .fill_line(fill_line),
    .wake_valid(wake_valid),
    .wake_line(wake_line),
    .wake_error(wake_error),
    .valid_set(valid_set),
    .fill_req_valid(fill_req_valid),
    .fill_req_line(fill_req_line),
    .fill_req_credit(fill_req_credit)
  );

  asu_bank_fill_buffer u_fill_buffer (
    .clk(clk),
    .rst_n(reset_pin_q),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_credit(fill_credit),
    .request(fill_request),
    .row(fill_row),
    .take(fill_take),
    .done(fill_done),
    .error(fill_line_error),
    .write_row(write_row[0]),
    .write_data(fill_row_data)
  );

  asu_bank_evict_buffer u_evict_buffer (
    .clk(clk),
    .rst_n(reset_pin_q),
    .scan_en(scan_en),
    .reserve(evict_reserve),
    .m_evict_first(m_evict_first),
    .m_evict_second(m_evict_second),
    .m_victim_dirty(m_victim_dirty),
    .m_victim_tag(m_read_tag),
    .m_index(m_index),
    .row_data(m_row_data),
    .cancel(evict_cancel),
    .busy(evict_busy),
    .line(evict_buffer_line),
    .evict_req(evict_req),
    .evict_line(evict_line),
    .evict_grant(evict_grant),
    .evict_valid(evict_valid),
    .evict_data(evict_data)
  );

endmodule
