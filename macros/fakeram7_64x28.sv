// Behavioural model of the 64 x 28 single-port tag macro

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] mem [0:63];
  logic [27:0] rd_q;

  // Write, or read into the output register; a write leaves the output as it was
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_q <= mem[addr_in];
      end
    end
  end

  assign rd_out = rd_q;

endmodule
