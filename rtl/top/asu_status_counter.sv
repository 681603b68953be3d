// Saturating status counter

module asu_status_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_pulse,
  input  logic        clear,
  output logic [31:0] count
);

  logic [31:0] count_q;
  logic [31:0] count_increment;
  logic [31:0] count_next;
  logic        counter_clk;

  // Saturate at all ones
  assign count_increment = (&count_q) ? count_q : count_q + 32'd1;

  // Clear on a write; an event in the same cycle counts after the clear
  assign count_next = clear ? {31'd0, event_pulse} : count_increment;

  // Clock only on an event, a clear or reset
  asu_clock_gate u_counter_gate (
    .clk(clk),
    .enable(event_pulse | clear | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count_q <= 32'd0;
    end else begin
      count_q <= count_next;
    end
  end

  assign count = count_q;

endmodule
