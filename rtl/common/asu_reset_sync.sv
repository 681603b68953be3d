// Reset synchronizer

module asu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // Assert and release both pass through the synchronizer, because no scan
  // cell of the library has an asynchronous reset.
  asu_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .async_in(async_rst_n),
    .sync_out(sync_rst_n)
  );

endmodule
