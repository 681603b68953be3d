// Round-robin choice among four requesters

module asu_axi_arbiter (
  input  logic [3:0] request,
  input  logic [1:0] last,
  output logic       found,
  output logic [1:0] choice
);

  logic [1:0] candidate;

  // Scan from the requester after the last one, nearest wins
  always_comb begin
    found = 1'b0;
    choice = last;
    candidate = last;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (request[candidate]) begin
        found = 1'b1;
        choice = candidate;
      end
    end
  end

endmodule
