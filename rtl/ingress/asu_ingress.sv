// Ingress partition

module asu_ingress
  import asu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                   scan_out,
  input  logic [PLANES-1:0]            plane_req_valid,
  input  logic [PLANES*BANK_REQ_PLANE_LSB-1:0] plane_req_flit,
  output logic [PLANES-1:0]            plane_req_credit,
  output logic [PLANES-1:0]            plane_rsp_valid,
  output logic [PLANES*BANK_RSP_PLANE_LSB-1:0] plane_rsp_flit,
  input  logic [PLANES-1:0]            plane_rsp_credit,
  output logic [PLANES-1:0]            plane_link_up,
  output logic [BANKS-1:0]             bank_req_valid,
  output logic [BANKS*BANK_REQ_W-1:0]  bank_req_data,
  input  logic [BANKS-1:0]             bank_req_credit,
  input  logic [BANKS-1:0]             bank_rsp_valid,
  input  logic [BANKS*BANK_RSP_W-1:0]  bank_rsp_data,
  output logic [BANKS-1:0]             bank_rsp_credit
);

  localparam int FLIT_W = BANK_REQ_PLANE_LSB;
  localparam int RESPONSE_W = BANK_RSP_PLANE_LSB;

  // indexed [plane][bank]
  logic [PLANES-1:0][BANKS-1:0]             queue_ready;
  logic [PLANES-1:0][BANKS-1:0][FLIT_W-1:0] head_flit;
  logic [PLANES-1:0][BANKS-1:0]             request_grant;
  logic [PLANES-1:0][BANKS-1:0]             response_grant;
  logic [PLANES-1:0][BANKS-1:0]             list_ready;
  logic [PLANES-1:0][BANKS-1:0][RESPONSE_W-1:0] head_response;

  // indexed [bank][plane]
  logic [BANKS-1:0][PLANES-1:0]             bank_queue_ready;
  logic [BANKS-1:0][PLANES-1:0][FLIT_W-1:0] bank_head_flit;
  logic [BANKS-1:0][PLANES-1:0]             bank_request_grant;
  logic [BANKS-1:0][PLANES-1:0]             bank_response_grant;
  logic [BANKS-1:0][PLANES-1:0]             bank_list_ready;
  logic [BANKS-1:0][PLANES-1:0][RESPONSE_W-1:0] bank_head_response;

  logic                                reset_pin_q;

  // Scan chains are stitched after synthesis, so the outputs are tied off here.
  assign scan_out = '0;

  // Register the reset pin once, so that the reset tree of the partition
  // gets a full cycle after the top-level wire. The register has no reset.
  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
  end

  // Turn the plane and bank views of the crossbars into each other
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_queue_ready[b][p] = queue_ready[p][b];
        bank_head_flit[b][p] = head_flit[p][b];
        request_grant[p][b] = bank_request_grant[b][p];
        bank_response_grant[b][p] = response_grant[p][b];
        list_ready[p][b] = bank_list_ready[b][p];
        head_response[p][b] = bank_head_response[b][p];
      end
    end
  end

  // Receive requests
  for (genvar p = 0; p < PLANES; p++) begin : g_receiver
    asu_plane_receiver u_receiver (
      .clk(clk),
      .rst_n(reset_pin_q),
      .scan_en(scan_en),
      .req_valid(plane_req_valid[p]),
      .req_flit(plane_req_flit[FLIT_W*p +: FLIT_W]),
      .req_credit(plane_req_credit[p]),
      .link_up(plane_link_up[p]),
      .grant(request_grant[p]),
      .queue_ready(queue_ready[p]),
      .head_flit(head_flit[p])
    );
  end

  // Allocate banks to planes
  for (genvar b = 0; b < BANKS; b++) begin : g_allocator
    asu_request_allocator u_allocator (
      .clk(clk),
      .rst_n(reset_pin_q),
      .scan_en(scan_en),
      .queue_ready(bank_queue_ready[b]),
      .head_flit(bank_head_flit[b]),
      .grant(bank_request_grant[b]),
      .response_sent(bank_response_grant[b]),
      .req_valid(bank_req_valid[b]),
      .req_data(bank_req_data[BANK_REQ_W*b +: BANK_REQ_W]),
      .req_credit(bank_req_credit[b])
    );
  end

  // Hold responses per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_pool
    asu_response_pool u_pool (
      .clk(clk),
      .rst_n(reset_pin_q),
      .scan_en(scan_en),
      .rsp_valid(bank_rsp_valid[b]),
      .rsp_data(bank_rsp_data[BANK_RSP_W*b +: BANK_RSP_W]),
      .rsp_credit(bank_rsp_credit[b]),
      .list_ready(bank_list_ready[b]),
      .head_response(bank_head_response[b]),
      .pop(bank_response_grant[b])
    );
  end

  // Send responses
  for (genvar p = 0; p < PLANES; p++) begin : g_transmitter
    asu_plane_transmitter u_transmitter (
      .clk(clk),
      .rst_n(reset_pin_q),
      .scan_en(scan_en),
      .link_up(plane_link_up[p]),
      .rsp_credit(plane_rsp_credit[p]),
      .list_ready(list_ready[p]),
      .head_response(head_response[p]),
      .grant(response_grant[p]),
      .rsp_valid(plane_rsp_valid[p]),
      .rsp_flit(plane_rsp_flit[BANK_RSP_PLANE_LSB*p +: BANK_RSP_PLANE_LSB])
    );
  end

endmodule
