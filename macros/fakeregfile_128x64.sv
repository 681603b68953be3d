// Behavioural model of the 128 x 64 register file macro

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic [63:0] rdata_q;

  // Read the old row when a write to it lands on the same edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_q <= mem[raddr_in];
    end
  end

  // Write the bits whose mask bit is set
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  assign rdata_out = rdata_q;

endmodule
