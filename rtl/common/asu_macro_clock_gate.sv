// Macro clock gate wrapper

module asu_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // A macro clock pin loads about 25 fF, which the smallest gate drives
  // with twice the pin's slew limit. This size meets it at every corner.
  ICGx5_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
