// Bank miss unit

module asu_bank_miss_unit
  import asu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Oldest waiting replay entry
  input  logic                   miss_valid,
  input  logic [LINE_ADDR_W-1:0] miss_line,
  output logic                   pending_set,
  output logic [INDEX_W-1:0]     pending_set_index,

  // Victim state
  output logic [INDEX_W-1:0]     victim_index,
  input  logic                   victim_dirty,

  // Eviction buffer
  input  logic                   evict_busy,
  input  logic [LINE_ADDR_W-1:0] evict_buffer_line,
  output logic                   evict_reserve,

  // Eviction ops
  output logic                   evict_ready,
  output logic                   evict_second,
  output logic                   evict_hold,
  output logic [LINE_ADDR_W-1:0] evict_line,
  output logic [INDEX_W-1:0]     evict_next_index,
  output logic                   evict_victim_dirty,
  input  logic                   evict_take,

  // First eviction op in M, which finds the requested line already present
  input  logic                   m_evict_first,
  input  logic                   m_line_present,
  output logic                   evict_cancel,

  // Fill
  input  logic                   fill_done,
  input  logic                   fill_error,
  output logic [LINE_ADDR_W-1:0] fill_line,

  // Wake of a line and its index
  output logic                   wake_valid,
  output logic [LINE_ADDR_W-1:0] wake_line,
  output logic                   wake_error,
  output logic                   valid_set,

  // Fill request port
  output logic                   fill_req_valid,
  output logic [LINE_ADDR_W-1:0] fill_req_line,
  input  logic                   fill_req_credit
);

  localparam int FILL_DEPTH = 4;
  localparam int FILL_CREDITS = 2;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SECOND,
    CHECK,
    CANCEL
  } state_t;

  state_t                 state_q;
  logic [LINE_ADDR_W-1:0] chosen_line_q;
  logic                   chosen_clk;
  logic                   evict_cancel_q;
  logic                   choose;
  logic                   push;

  logic [LINE_ADDR_W-1:0] fifo_line_q [FILL_DEPTH];
  logic [FILL_DEPTH-1:0]  fifo_clk;
  logic [1:0]             write_ptr_q;
  logic [1:0]             send_ptr_q;
  logic [1:0]             read_ptr_q;
  logic [1:0]             read_next;
  logic [LINE_ADDR_W-1:0] fill_head_q;
  logic                   head_clk;
  logic                   head_load;
  logic [2:0]             count_q;
  logic [2:0]             unsent_q;
  logic [1:0]             credit_q;
  logic                   fill_req_credit_q;
  logic                   send;
  logic                   fill_req_valid_q;
  logic [LINE_ADDR_W-1:0] fill_req_line_q;
  logic                   request_clk;
  logic [LINE_ADDR_W-1:0] send_line;

  // Choose the oldest waiting entry while a fill request slot is free
  assign choose = (state_q == IDLE) & miss_valid & (count_q < 3'(FILL_DEPTH));
  assign pending_set = choose;
  assign pending_set_index = miss_line[INDEX_W-1:0];

  asu_clock_gate u_chosen_gate (
    .clk(clk),
    .enable(choose),
    .test_enable(scan_en),
    .gated_clk(chosen_clk)
  );

  always_ff @(posedge chosen_clk) begin
    chosen_line_q <= miss_line;
  end

  // Issue the two eviction ops. A dirty victim needs the eviction buffer.
  assign victim_index = chosen_line_q[INDEX_W-1:0];
  assign evict_line = chosen_line_q;
  assign evict_next_index = (state_q == IDLE) ? miss_line[INDEX_W-1:0] : chosen_line_q[INDEX_W-1:0];
  assign evict_victim_dirty = victim_dirty;
  assign evict_ready = (state_q == WAIT) & ~(victim_dirty & evict_busy);
  assign evict_second = (state_q == SECOND);
  assign evict_hold = (state_q == WAIT);
  assign evict_reserve = (state_q == WAIT) & evict_take & victim_dirty;

  // Cancel when the first op finds the requested line valid
  assign push = (state_q == CHECK) & m_evict_first & ~m_line_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      evict_cancel_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (choose) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (evict_take) begin
            state_q <= SECOND;
          end
        end
        SECOND: begin
          state_q <= CHECK;
        end
        CHECK: begin
          state_q <= m_line_present ? CANCEL : IDLE;
        end
        default: begin
          if (!fill_done) begin
            state_q <= IDLE;
          end
        end
      endcase
      evict_cancel_q <= (state_q == CHECK) & m_line_present;
    end
  end

  assign evict_cancel = evict_cancel_q;

  // Keep the lines of outstanding fills in request order
  for (genvar i = 0; i < FILL_DEPTH; i++) begin : g_fifo
    asu_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_ptr_q == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(fifo_clk[i])
    );

    logic [LINE_ADDR_W-1:0] line_q;

    always_ff @(posedge fifo_clk[i]) begin
      line_q <= chosen_line_q;
    end

    assign fifo_line_q[i] = line_q;
  end

  // Send a fill request, but not for a line still in the eviction buffer
  assign send_line = fifo_line_q[send_ptr_q];
  assign send = (unsent_q != 3'd0) & (credit_q != 2'd0) & ~(evict_busy & (evict_buffer_line == send_line));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 2'd0;
      send_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      count_q <= 3'd0;
      unsent_q <= 3'd0;
      credit_q <= 2'(FILL_CREDITS);
      fill_req_credit_q <= 1'b0;
      fill_req_valid_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + 2'(push);
      send_ptr_q <= send_ptr_q + 2'(send);
      read_ptr_q <= read_ptr_q + 2'(fill_done);
      count_q <= count_q + 3'(push) - 3'(fill_done);
      unsent_q <= unsent_q + 3'(push) - 3'(send);
      credit_q <= credit_q + 2'(fill_req_credit_q) - 2'(send);
      fill_req_credit_q <= fill_req_credit;
      fill_req_valid_q <= send;
    end
  end

  asu_clock_gate u_request_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    fill_req_line_q <= send_line;
  end

  assign fill_req_valid = fill_req_valid_q;
  assign fill_req_line = fill_req_line_q;
  // Hold the oldest outstanding line in a register of its own, which keeps
  // the read multiplexer off the wake path. It takes a pushed line that
  // becomes the oldest, or the next line when a fill ends.
  assign read_next = read_ptr_q + 2'(fill_done);
  assign head_load = (push & (write_ptr_q == read_next)) | fill_done;

  asu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    fill_head_q <= (push & (write_ptr_q == read_next)) ? chosen_line_q : fifo_line_q[read_next];
  end

  assign fill_line = fill_head_q;

  // Wake from a finished fill, or from a cancelled eviction when no fill
  // finishes in the same cycle
  always_comb begin
    if (fill_done) begin
      wake_valid = 1'b1;
      wake_line = fill_line;
      wake_error = fill_error;
    end else begin
      wake_valid = (state_q == CANCEL);
      wake_line = chosen_line_q;
      wake_error = 1'b0;
    end
  end

  assign valid_set = fill_done & ~fill_error;

endmodule
