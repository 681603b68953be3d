// Bank replay queue

module asu_bank_replay_queue
  import asu_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int ENTRY_W = 3,
  parameter int FREE_W = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Result of an atomic at RD
  input  logic                   enqueue,
  input  logic [BANK_REQ_W-1:0]  rd_data,
  input  logic                   rd_replay_done,
  input  logic                   rd_replay_miss,
  input  logic [ENTRY_W-1:0]     rd_entry,
  input  logic                   rd_pending,

  // Wake of a line, which also clears the fill-pending bit of its index
  input  logic                   wake_valid,
  input  logic [LINE_ADDR_W-1:0] wake_line,
  input  logic                   wake_error,

  // Fill-pending bit set by the miss unit
  input  logic                   pending_set,
  input  logic [INDEX_W-1:0]     pending_set_index,

  // Oldest woken entry, to the issue stage
  output logic                   issue_valid,
  output logic [BANK_REQ_W-1:0]  issue_data,
  output logic [ENTRY_W-1:0]     issue_entry,
  output logic                   issue_error,
  input  logic                   issue_take,

  // Oldest waiting entry whose index has no fill pending, to the miss unit
  output logic                   miss_valid,
  output logic [LINE_ADDR_W-1:0] miss_line,

  output logic [FREE_W-1:0]      free_count
);

  logic [DEPTH-1:0]       valid_q;
  logic [DEPTH-1:0]       woken_q;
  logic [DEPTH-1:0]       error_q;
  logic [DEPTH-1:0]       in_flight_q;
  logic [DEPTH-1:0]       blocked_q;
  logic [DEPTH-1:0]       older_q [DEPTH];
  logic [BANK_REQ_W-1:0]  data_q [DEPTH];
  logic [DEPTH-1:0]       entry_clk;
  logic                   order_clk;
  logic [FREE_W-1:0]      free_q;

  logic                   wake_last_valid_q;
  logic                   wake_clk;
  logic [LINE_ADDR_W-1:0] wake_last_line_q;
  logic                   wake_last_error_q;

  logic [LINE_ADDR_W-1:0] rd_line;
  logic [INDEX_W-1:0]     rd_index;
  logic [INDEX_W-1:0]     wake_index;
  logic                   rd_wake_now;
  logic                   rd_wake_last;
  logic                   rd_woken;
  logic                   rd_error;
  logic                   rd_blocked;

  logic [DEPTH-1:0]       alloc;
  logic [DEPTH-1:0]       issue_set;
  logic [DEPTH-1:0]       issue_select;
  logic [DEPTH-1:0]       miss_set;
  logic [DEPTH-1:0]       miss_select;
  logic [DEPTH-1:0]       wake_match;
  logic [DEPTH-1:0]       clear_match;
  logic [DEPTH-1:0]       set_match;

  assign rd_line = rd_data[REQ_ADDR_LSB + 4 +: LINE_ADDR_W];
  assign rd_index = rd_line[INDEX_W-1:0];
  assign wake_index = wake_line[INDEX_W-1:0];

  // Remember the last wake for one more cycle. An atomic that read the valid
  // bit just before the wake reaches RD one cycle after it, and enters woken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_last_valid_q <= 1'b0;
    end else begin
      wake_last_valid_q <= wake_valid;
    end
  end

  asu_clock_gate u_wake_gate (
    .clk(clk),
    .enable(wake_valid),
    .test_enable(scan_en),
    .gated_clk(wake_clk)
  );

  always_ff @(posedge wake_clk) begin
    wake_last_line_q <= wake_line;
    wake_last_error_q <= wake_error;
  end

  // State of an atomic that enters or returns to the queue
  assign rd_wake_now = wake_valid & (rd_line == wake_line);
  assign rd_wake_last = wake_last_valid_q & (rd_line == wake_last_line_q);
  assign rd_woken = rd_wake_now | rd_wake_last;
  assign rd_error = rd_wake_now ? wake_error : (rd_wake_last & wake_last_error_q);
  assign rd_blocked = (rd_pending & ~(wake_valid & (rd_index == wake_index)))
                    | (pending_set & (rd_index == pending_set_index));

  // Allocate the lowest free entry
  always_comb begin
    alloc = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        alloc = '0;
        alloc[i] = enqueue;
      end
    end
  end

  // Pick the oldest entry of each set
  assign issue_set = valid_q & woken_q & ~in_flight_q;
  assign miss_set = valid_q & ~woken_q & ~blocked_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign issue_select[i] = issue_set[i] & ~(|(issue_set & older_q[i]));
    assign miss_select[i] = miss_set[i] & ~(|(miss_set & older_q[i]));
  end

  always_comb begin
    issue_data = '0;
    issue_entry = '0;
    issue_error = 1'b0;
    miss_line = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_data = issue_data | ({BANK_REQ_W{issue_select[i]}} & data_q[i]);
      issue_entry = issue_entry | ({ENTRY_W{issue_select[i]}} & ENTRY_W'(i));
      issue_error = issue_error | (issue_select[i] & error_q[i]);
      miss_line = miss_line | ({LINE_ADDR_W{miss_select[i]}} & data_q[i][REQ_ADDR_LSB + 4 +: LINE_ADDR_W]);
    end
  end

  assign issue_valid = |issue_set;
  assign miss_valid = |miss_set;

  // Compare every entry with the wake and the fill-pending events
  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign wake_match[i] = wake_valid & (data_q[i][REQ_ADDR_LSB + 4 +: LINE_ADDR_W] == wake_line);
    assign clear_match[i] = wake_valid & (data_q[i][REQ_ADDR_LSB + 4 +: INDEX_W] == wake_index);
    assign set_match[i] = pending_set & (data_q[i][REQ_ADDR_LSB + 4 +: INDEX_W] == pending_set_index);
  end

  // Store the request
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    asu_clock_gate u_gate (
      .clk(clk),
      .enable(alloc[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [BANK_REQ_W-1:0] request_q;

    always_ff @(posedge entry_clk[i]) begin
      request_q <= rd_data;
    end

    assign data_q[i] = request_q;
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      woken_q <= '0;
      error_q <= '0;
      in_flight_q <= '0;
      blocked_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc[i] || (rd_replay_miss && rd_entry == ENTRY_W'(i))) begin
          valid_q[i] <= 1'b1;
          woken_q[i] <= rd_woken;
          error_q[i] <= rd_error;
          in_flight_q[i] <= 1'b0;
          blocked_q[i] <= rd_blocked;
        end else if (rd_replay_done && rd_entry == ENTRY_W'(i)) begin
          valid_q[i] <= 1'b0;
          woken_q[i] <= 1'b0;
          error_q[i] <= 1'b0;
          in_flight_q[i] <= 1'b0;
        end else begin
          if (issue_take && issue_select[i]) begin
            in_flight_q[i] <= 1'b1;
          end
          if (valid_q[i] && !woken_q[i] && wake_match[i]) begin
            woken_q[i] <= 1'b1;
            error_q[i] <= wake_error;
          end
          if (set_match[i]) begin
            blocked_q[i] <= 1'b1;
          end else if (clear_match[i]) begin
            blocked_q[i] <= 1'b0;
          end
        end
      end
    end
  end

  // Keep the age order: a new entry is younger than every valid entry. The
  // order changes only when an entry is allocated.
  asu_clock_gate u_order_gate (
    .clk(clk),
    .enable(enqueue),
    .test_enable(scan_en),
    .gated_clk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc[i]) begin
        older_q[i] <= valid_q;
      end else begin
        older_q[i] <= older_q[i] & ~alloc;
      end
    end
  end

  // Count free entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= FREE_W'(DEPTH);
    end else begin
      free_q <= free_q + FREE_W'(rd_replay_done) - FREE_W'(enqueue);
    end
  end

  assign free_count = free_q;

endmodule
