// Least-recently-served matrix arbiter

module asu_matrix_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  localparam int PAIRS = WIDTH * (WIDTH - 1) / 2;

  // position of the pair i < j in the pair vector
  function automatic int pair_index(input int i, input int j);
    return i * WIDTH - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // One bit per pair i < j, set while i wins over j.
  logic [PAIRS-1:0]            wins_q;
  logic [WIDTH-1:0][WIDTH-1:0] beats;

  // Expand the pair bits into a full priority matrix
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (i < j) begin
          beats[i][j] = wins_q[pair_index(i, j)];
        end else if (i > j) begin
          beats[i][j] = ~wins_q[pair_index(j, i)];
        end else begin
          beats[i][j] = 1'b0;
        end
      end
    end
  end

  // Grant a requester that no other requester beats
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < WIDTH; j++) begin
        blocked = blocked | (request[j] & beats[j][i]);
      end
      grant[i] = request[i] & ~blocked;
    end
  end

  // Move the granted requester behind every other one
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = i + 1; j < WIDTH; j++) begin
        if (!rst_n) begin
          wins_q[pair_index(i, j)] <= 1'b1;
        end else if (grant[i]) begin
          wins_q[pair_index(i, j)] <= 1'b0;
        end else if (grant[j]) begin
          wins_q[pair_index(i, j)] <= 1'b1;
        end
      end
    end
  end

endmodule
