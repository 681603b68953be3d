// Response pool for one bank

module asu_response_pool
  import asu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  rsp_valid,
  input  logic [BANK_RSP_W-1:0]                 rsp_data,
  output logic                                  rsp_credit,
  output logic [PLANES-1:0]                     list_ready,
  output logic [PLANES-1:0][BANK_RSP_PLANE_LSB-1:0] head_response,
  input  logic [PLANES-1:0]                     pop
);

  localparam int RESPONSE_W = BANK_RSP_PLANE_LSB;
  localparam int ENTRIES = RESPONSE_ENTRIES;
  localparam int CAP = 10;
  localparam int PENDING_W = $clog2(ENTRIES + 1);

  logic                  valid_q;
  logic [PLANES-1:0]     arrival;
  logic [BANK_RSP_W-1:0] data_q;
  logic [PLANES-1:0]     occupied;
  logic [PLANES-1:0]     bypass;
  logic [PLANES-1:0][RESPONSE_W-1:0] list_head;
  logic [PLANES-1:0]     freed_q;
  logic [PENDING_W-1:0]  freed;
  logic [PENDING_W-1:0]  pending_q;
  logic                  send;
  logic                  credit_q;

  // Capture the response at the bank edge, and decode its plane behind
  // the registers, so that the bank inputs meet no logic on their way in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= rsp_data;
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      arrival[p] = valid_q & (data_q[BANK_RSP_PLANE_LSB +: PLANE_W] == PLANE_W'(p));
    end
  end

  // Keep one list per plane in the shared pool.
  // A list never holds more than the per-plane cap of the request
  // allocator, so its depth is the cap and not the pool size.
  asu_response_lists #(
    .ENTRIES(ENTRIES),
    .LISTS(PLANES),
    .DEPTH(CAP),
    .WIDTH(RESPONSE_W)
  ) u_pool (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(valid_q),
    .push_list(data_q[BANK_RSP_PLANE_LSB +: PLANE_W]),
    .push_data(data_q[RESPONSE_W-1:0]),
    .pop(pop),
    .bypass(bypass),
    .ready(occupied),
    .head_data(list_head)
  );

  // Offer an arrival straight to its plane when that plane's list is
  // empty. It is stored as well, and kept only if the plane does not
  // take it in this cycle.
  assign bypass = arrival & ~occupied;
  assign list_ready = occupied | arrival;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      head_response[p] = list_head[p] | ({RESPONSE_W{bypass[p]}} & data_q[RESPONSE_W-1:0]);
    end
  end

  // Register the responses sent, from the list or straight through, to
  // keep the credit count off the arbitration path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_q <= '0;
    end else begin
      freed_q <= pop;
    end
  end

  always_comb begin
    freed = '0;
    for (int p = 0; p < PLANES; p++) begin
      freed = freed + PENDING_W'(freed_q[p]);
    end
  end

  // Return one credit per cycle for every freed entry
  assign send = pending_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      credit_q <= 1'b0;
    end else begin
      pending_q <= pending_q + freed - PENDING_W'(send);
      credit_q <= send;
    end
  end

  assign rsp_credit = credit_q;

endmodule
