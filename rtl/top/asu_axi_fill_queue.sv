// Fill request queue of one bank

module asu_axi_fill_queue
  import asu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [LINE_ADDR_W-1:0] push_line,
  input  logic                   pop,
  output logic                   not_empty,
  output logic                   head_changed,
  output logic [LINE_ADDR_W-1:0] head_line
);

  logic                   head_valid_q;
  logic                   tail_valid_q;
  logic [LINE_ADDR_W-1:0] head_line_q;
  logic [LINE_ADDR_W-1:0] tail_line_q;
  logic                   head_from_push;
  logic                   head_from_tail;
  logic                   tail_from_push;
  logic                   head_enable;
  logic                   head_clk;
  logic                   tail_clk;

  // Place a new request behind the entries that stay
  assign head_from_push = push & (~head_valid_q | (pop & ~tail_valid_q));
  assign head_from_tail = pop & tail_valid_q;
  assign tail_from_push = push & ((tail_valid_q & pop) | (head_valid_q & ~tail_valid_q & ~pop));
  assign head_enable = head_from_push | head_from_tail;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= push | tail_valid_q | (head_valid_q & ~pop);
      tail_valid_q <= (tail_valid_q & (push | ~pop)) | (push & head_valid_q & ~pop);
    end
  end

  // Store line addresses
  asu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  asu_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_from_push),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_line_q <= head_from_tail ? tail_line_q : push_line;
  end

  always_ff @(posedge tail_clk) begin
    tail_line_q <= push_line;
  end

  assign not_empty = head_valid_q;
  assign head_changed = head_enable;
  assign head_line = head_line_q;

endmodule
