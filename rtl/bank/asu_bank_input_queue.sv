// Bank input queue

module asu_bank_input_queue
  import asu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  req_valid,
  input  logic [BANK_REQ_W-1:0] req_data,
  output logic                  req_credit,

  output logic                  head_valid,
  output logic [BANK_REQ_W-1:0] head_data,
  input  logic                  take
);

  localparam int DEPTH = 8;

  logic                  in_valid_q;
  logic [BANK_REQ_W-1:0] in_data_q;
  logic [BANK_REQ_W-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0]      entry_clk;
  logic [2:0]            write_ptr_q;
  logic [2:0]            read_ptr_q;
  logic [3:0]            count_q;
  logic                  credit_q;
  logic                  empty;
  logic                  push;
  logic                  pop;

  // Capture the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= req_valid;
    end
  end

  // Load the data register on every edge. It is read only while
  // in_valid_q is set, and a clock gate here would take its enable
  // straight from the port, too late for the gate's setup.
  always_ff @(posedge clk) begin
    in_data_q <= req_data;
  end

  // Head of the queue, or the input register while the queue is empty
  assign empty = (count_q == 4'd0);
  assign head_valid = empty ? in_valid_q : 1'b1;
  assign head_data = empty ? in_data_q : entry_q[read_ptr_q];

  // Write every arriving request at the write pointer. The credit count
  // guarantees a free entry, so a request that leaves at once for the issue
  // stage leaves a harmless copy behind and the pointer stays.
  assign push = in_valid_q & ~(empty & take);
  assign pop = take & ~empty;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    asu_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid_q & (write_ptr_q == 3'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [BANK_REQ_W-1:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= in_data_q;
    end

    assign entry_q[i] = data_q;
  end

  // Update pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      write_ptr_q <= write_ptr_q + 3'(push);
      read_ptr_q <= read_ptr_q + 3'(pop);
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  // Return one credit for each request that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= take;
    end
  end

  assign req_credit = credit_q;

endmodule
