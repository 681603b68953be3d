// Bank fill buffer

module asu_bank_fill_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fill transfers
  input  logic         fill_valid,
  input  logic [63:0]  fill_data,
  input  logic         fill_error,
  output logic         fill_credit,

  // Fill ops
  output logic         request,
  output logic         row,
  input  logic         take,
  input  logic         done,
  output logic         error,

  // Row for the data macro write from EX3
  input  logic         write_row,
  output logic [255:0] write_data
);

  logic         in_valid_q;
  logic         in_error_q;
  logic [63:0]  in_data_q;
  logic [63:0]  slot_q [8];
  logic [7:0]   slot_clk;
  logic [2:0]   count_q;
  logic         full_q;
  logic         error_q;
  logic [1:0]   ops_q;
  logic         credit_q;

  // Capture the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= fill_valid;
    end
  end

  // Load the data register on every edge, as in the input queue. It is
  // read only while in_valid_q is set.
  always_ff @(posedge clk) begin
    in_data_q <= fill_data;
    in_error_q <= fill_error;
  end

  // Gather transfer k into row k/4, column k%4
  for (genvar i = 0; i < 8; i++) begin : g_slot
    asu_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid_q & (count_q == 3'(i))),
      .test_enable(scan_en),
      .gated_clk(slot_clk[i])
    );

    logic [63:0] data_q;

    always_ff @(posedge slot_clk[i]) begin
      data_q <= in_data_q;
    end

    assign slot_q[i] = data_q;
  end

  // Track the line and its two fill ops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 3'd0;
      full_q <= 1'b0;
      error_q <= 1'b0;
      ops_q <= 2'd0;
      credit_q <= 1'b0;
    end else begin
      if (in_valid_q) begin
        count_q <= count_q + 3'd1;
        error_q <= error_q | in_error_q;
        if (count_q == 3'd7) begin
          full_q <= 1'b1;
        end
      end else if (done) begin
        full_q <= 1'b0;
        error_q <= 1'b0;
      end
      if (done) begin
        ops_q <= 2'd0;
      end else if (take) begin
        ops_q <= ops_q + 2'd1;
      end
      credit_q <= done;
    end
  end

  assign request = full_q & ~ops_q[1];
  assign row = ops_q[0];
  assign error = error_q;
  assign fill_credit = credit_q;

  assign write_data = write_row ? {slot_q[7], slot_q[6], slot_q[5], slot_q[4]} : {slot_q[3], slot_q[2], slot_q[1], slot_q[0]};

endmodule
