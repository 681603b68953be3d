// Request allocator and crossbar output for one bank

module asu_request_allocator
  import asu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [PLANES-1:0]                      queue_ready,
  input  logic [PLANES-1:0][BANK_REQ_PLANE_LSB-1:0] head_flit,
  output logic [PLANES-1:0]                      grant,
  input  logic [PLANES-1:0]                      response_sent,
  output logic                                   req_valid,
  output logic [BANK_REQ_W-1:0]                  req_data,
  input  logic                                   req_credit
);

  localparam int FLIT_W = BANK_REQ_PLANE_LSB;
  localparam int CREDITS = 8;
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int CAP = 10;
  localparam int OUTSTANDING_W = $clog2(CAP + 1);

  logic                                    credit_in_q;
  logic [CREDIT_W-1:0]                     credit_q;
  logic [PLANES-1:0][OUTSTANDING_W-1:0]    outstanding_q;
  logic [PLANES-1:0]                       request;
  logic                                    granted;
  logic [PLANE_W-1:0]                      plane;
  logic [FLIT_W-1:0]                       flit;
  logic                                    valid_q;
  logic [BANK_REQ_W-1:0]                   data_q;
  logic                                    data_clk;

  // Capture the returned bank credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
    end else begin
      credit_in_q <= req_credit;
    end
  end

  // Offer only planes below their cap while the bank has room
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      request[p] = queue_ready[p] & (outstanding_q[p] < OUTSTANDING_W'(CAP)) & (credit_q != '0);
    end
  end

  // Take the bank credit in the arbitration stage, after the
  // prioritized router of "Prioritized On-Chip Router VIX", section 3.
  asu_matrix_arbiter #(
    .WIDTH(PLANES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .grant(grant)
  );

  // The arbiter grants one plane whenever any plane requests, so the
  // OR of the requests stands for the grant and settles earlier.
  assign granted = |request;

  // Count bank credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_W'(CREDITS);
    end else if (credit_in_q & ~granted) begin
      credit_q <= credit_q + 1'b1;
    end else if (granted & ~credit_in_q) begin
      credit_q <= credit_q - 1'b1;
    end
  end

  // Count requests of each plane until their response leaves
  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      if (!rst_n) begin
        outstanding_q[p] <= '0;
      end else if (grant[p] & ~response_sent[p]) begin
        outstanding_q[p] <= outstanding_q[p] + 1'b1;
      end else if (response_sent[p] & ~grant[p]) begin
        outstanding_q[p] <= outstanding_q[p] - 1'b1;
      end
    end
  end

  // Select the granted plane's head flit
  always_comb begin
    plane = '0;
    flit = '0;
    for (int p = 0; p < PLANES; p++) begin
      plane = plane | ({PLANE_W{grant[p]}} & PLANE_W'(p));
      flit = flit | ({FLIT_W{grant[p]}} & head_flit[p]);
    end
  end

  // Drive the bank from the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= granted;
    end
  end

  asu_clock_gate u_data_gate (
    .clk(clk),
    .enable(granted),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= {plane, flit};
  end

  assign req_valid = valid_q;
  assign req_data = data_q;

endmodule
