// Plane response transmitter

module asu_plane_transmitter
  import asu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  link_up,
  input  logic                                  rsp_credit,
  input  logic [BANKS-1:0]                      list_ready,
  input  logic [BANKS-1:0][BANK_RSP_PLANE_LSB-1:0] head_response,
  output logic [BANKS-1:0]                      grant,
  output logic                                  rsp_valid,
  output logic [BANK_RSP_PLANE_LSB-1:0]         rsp_flit
);

  localparam int RESPONSE_W = BANK_RSP_PLANE_LSB;
  localparam int CREDIT_LIMIT = 63;
  localparam int CREDIT_W = $clog2(CREDIT_LIMIT + 1);

  logic                  credit_in_q;
  logic [CREDIT_W-1:0]   credit_q;
  logic [BANKS-1:0]      request;
  logic                  granted;
  logic [RESPONSE_W-1:0] response;
  logic                  valid_q;
  logic [RESPONSE_W-1:0] data_q;
  logic                  data_clk;

  // Capture the fabric credit at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
    end else begin
      credit_in_q <= rsp_credit & link_up;
    end
  end

  // Offer the banks only while the fabric has granted a credit
  assign request = list_ready & {BANKS{credit_q != '0}};

  asu_matrix_arbiter #(
    .WIDTH(BANKS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .grant(grant)
  );

  assign granted = |request;

  // Count fabric credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else if (credit_in_q & ~granted) begin
      credit_q <= credit_q + 1'b1;
    end else if (granted & ~credit_in_q) begin
      credit_q <= credit_q - 1'b1;
    end
  end

  // Select the granted bank's response
  always_comb begin
    response = '0;
    for (int b = 0; b < BANKS; b++) begin
      response = response | ({RESPONSE_W{grant[b]}} & head_response[b]);
    end
  end

  // Drive the plane from the output register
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
    data_q <= response;
  end

  assign rsp_valid = valid_q;
  assign rsp_flit = data_q;

endmodule
