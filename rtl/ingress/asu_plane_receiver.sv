// Plane request receiver

module asu_plane_receiver
  import asu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  req_valid,
  input  logic [BANK_REQ_PLANE_LSB-1:0]         req_flit,
  output logic                                  req_credit,
  output logic                                  link_up,
  input  logic [BANKS-1:0]                      grant,
  output logic [BANKS-1:0]                      queue_ready,
  output logic [BANKS-1:0][BANK_REQ_PLANE_LSB-1:0] head_flit
);

  localparam int FLIT_W = BANK_REQ_PLANE_LSB;
  localparam int ENTRIES = 8;
  localparam int PENDING_W = $clog2(ENTRIES + 1);

  logic                 link_up_q;
  logic                 valid_q;
  logic                 flit_clk;
  logic [FLIT_W-1:0]    flit_q;
  logic [1:0]           bank;
  logic [BANKS-1:0]     freed_q;
  logic [PENDING_W-1:0] pending_q;
  logic [PENDING_W-1:0] freed;
  logic                 send;
  logic                 credit_q;

  // Raise the link once out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= 1'b1;
    end
  end

  // Capture the flit at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= req_valid & link_up_q;
    end
  end

  asu_clock_gate u_flit_gate (
    .clk(clk),
    .enable(req_valid),
    .test_enable(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_q <= req_flit;
  end

  // Hash the line address to a bank
  assign bank = bank_of_line(flit_q[REQ_ADDR_LSB + 4 +: LINE_ADDR_W]);

  // Buffer the request in the queue of its bank
  asu_request_buffer #(
    .ENTRIES(ENTRIES),
    .QUEUES(BANKS),
    .WIDTH(FLIT_W)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(valid_q),
    .push_queue(bank),
    .push_data(flit_q),
    .pop(grant),
    .ready(queue_ready),
    .head_data(head_flit)
  );

  // Register the freed entries to keep the count off the allocation path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_q <= '0;
    end else begin
      freed_q <= grant;
    end
  end

  // Return one credit per cycle for every freed entry
  always_comb begin
    freed = '0;
    for (int b = 0; b < BANKS; b++) begin
      freed = freed + PENDING_W'(freed_q[b]);
    end
  end

  assign send = link_up_q & (pending_q != '0);

  // Hold one credit per entry until the link is up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= PENDING_W'(ENTRIES);
      credit_q <= 1'b0;
    end else begin
      pending_q <= pending_q + freed - PENDING_W'(send);
      credit_q <= send;
    end
  end

  assign req_credit = credit_q;
  assign link_up = link_up_q;

endmodule
