// AXI4 master for bank fills and evictions

module asu_axi_unit
  import asu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_n_pin,
  input  logic                         scan_en,

  input  logic [BANKS-1:0]             fill_req_valid,
  input  logic [BANKS*LINE_ADDR_W-1:0] fill_req_line,
  output logic [BANKS-1:0]             fill_req_credit,
  output logic [BANKS-1:0]             fill_valid,
  output logic [63:0]                  fill_data,
  output logic                         fill_error,
  input  logic [BANKS-1:0]             fill_credit,
  input  logic [BANKS-1:0]             evict_req,
  input  logic [BANKS*LINE_ADDR_W-1:0] evict_line,
  output logic [BANKS-1:0]             evict_grant,
  input  logic [BANKS-1:0]             evict_valid,
  input  logic [BANKS*64-1:0]          evict_data,

  output logic                         axi_awvalid,
  input  logic                         axi_awready,
  output logic [1:0]                   axi_awid,
  output logic [ADDR_W-1:0]            axi_awaddr,
  output logic [7:0]                   axi_awlen,
  output logic [2:0]                   axi_awsize,
  output logic [1:0]                   axi_awburst,
  output logic                         axi_wvalid,
  input  logic                         axi_wready,
  output logic [255:0]                 axi_wdata,
  output logic [31:0]                  axi_wstrb,
  output logic                         axi_wlast,
  input  logic                         axi_bvalid,
  output logic                         axi_bready,
  input  logic [1:0]                   axi_bid,
  // Only bit 1 is read, because it alone separates SLVERR and DECERR from OKAY and EXOKAY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                   axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  output logic [1:0]                   axi_arid,
  output logic [ADDR_W-1:0]            axi_araddr,
  output logic [7:0]                   axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,
  input  logic                         axi_rvalid,
  output logic                         axi_rready,
  input  logic [1:0]                   axi_rid,
  input  logic [255:0]                 axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                   axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         axi_rlast,

  output logic                         read_error,
  output logic                         write_error
);

  localparam logic [7:0] BURST_LENGTH = 8'd1;
  localparam logic [2:0] BURST_SIZE = 3'd5;
  localparam logic [1:0] BURST_INCR = 2'd1;

  logic [BANKS-1:0]                   queue_not_empty;
  logic [BANKS-1:0]                   queue_head_changed;
  logic [BANKS*LINE_ADDR_W-1:0]       queue_head;
  logic [BANKS-1:0]                   queue_pop;
  logic [BANKS-1:0]                   head_stable_q;
  logic [BANKS-1:0]                   head_written;
  logic [BANKS-1:0]                   head_held_q;
  logic [BANKS-1:0]                   eligible;
  logic [1:0]                         pointer_q;
  logic [1:0]                         pointer_next;
  logic                               pick_valid_q;
  logic [1:0]                         pick_q;
  logic                               pick_found;
  logic [1:0]                         pick_choice;
  logic                               pick_ready;
  logic                               issue;
  logic [BANKS-1:0]                   fill_req_credit_q;
  logic                               arvalid_q;
  logic [1:0]                         arid_q;
  logic [LINE_ADDR_W-1:0]             arline_q;
  logic                               read_address_clk;
  logic [LINE_ADDR_W-1:0]             awline;
  logic                               awvalid;
  logic                               awready;
  logic                               wvalid;
  logic                               wready;
  logic                               bvalid;
  logic                               bready;
  logic                               arvalid;
  logic                               arready;
  logic                               rvalid;
  logic                               rready;

  // Hold the port idle while the reset pin is low. The valids and readys drop
  // with the pin, as AXI4 requires of an asynchronous reset, and no handshake
  // counts until the synchronized reset clears the registers behind them.
  assign axi_awvalid = awvalid & rst_n_pin;
  assign axi_wvalid = wvalid & rst_n_pin;
  assign axi_bready = bready & rst_n_pin;
  assign axi_arvalid = arvalid & rst_n_pin;
  assign axi_rready = rready & rst_n_pin;
  assign awready = axi_awready & rst_n_pin;
  assign wready = axi_wready & rst_n_pin;
  assign bvalid = axi_bvalid & rst_n_pin;
  assign arready = axi_arready & rst_n_pin;
  assign rvalid = axi_rvalid & rst_n_pin;

  // Queue fill requests per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    asu_axi_fill_queue u_fill_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(fill_req_valid[b]),
      .push_line(fill_req_line[b*LINE_ADDR_W +: LINE_ADDR_W]),
      .pop(queue_pop[b]),
      .not_empty(queue_not_empty[b]),
      .head_changed(queue_head_changed[b]),
      .head_line(queue_head[b*LINE_ADDR_W +: LINE_ADDR_W])
    );
  end

  // Hold a head while its line is in the write buffer or waits for its write response.
  // The comparison is registered, so a head that has just changed waits one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_stable_q <= '0;
      head_held_q <= '0;
    end else begin
      head_stable_q <= ~queue_head_changed;
      head_held_q <= head_written;
    end
  end

  assign eligible = queue_not_empty & head_stable_q & ~head_held_q;

  // Pick a bank one cycle ahead of the issue
  assign pick_ready = pick_valid_q & eligible[pick_q] & ~arvalid_q;
  assign pointer_next = pick_ready ? pick_q : pointer_q;

  asu_axi_arbiter u_read_arbiter (
    .request(eligible),
    .last(pointer_next),
    .found(pick_found),
    .choice(pick_choice)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= 2'd3;
      pick_valid_q <= 1'b0;
      pick_q <= 2'd0;
    end else begin
      pointer_q <= pointer_next;
      pick_valid_q <= pick_found;
      pick_q <= pick_choice;
    end
  end

  assign issue = pick_ready;
  assign queue_pop = issue ? (BANKS'(1) << pick_q) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_credit_q <= '0;
      arvalid_q <= 1'b0;
    end else begin
      fill_req_credit_q <= queue_pop;
      if (issue) begin
        arvalid_q <= 1'b1;
      end else if (arready) begin
        arvalid_q <= 1'b0;
      end
    end
  end

  asu_clock_gate u_read_address_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    arline_q <= queue_head[pick_q*LINE_ADDR_W +: LINE_ADDR_W];
    arid_q <= pick_q;
  end

  assign fill_req_credit = fill_req_credit_q;
  assign arvalid = arvalid_q;
  assign axi_arid = arid_q;
  assign axi_araddr = {arline_q, 6'd0};
  assign axi_arlen = BURST_LENGTH;
  assign axi_arsize = BURST_SIZE;
  assign axi_arburst = BURST_INCR;

  // Convert read beats into fill transfers
  asu_axi_read_path u_read_path (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .axi_rvalid(rvalid),
    .axi_rready(rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rerror(axi_rresp[1]),
    .axi_rlast(axi_rlast),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_credit(fill_credit),
    .read_error(read_error)
  );

  // Gather evictions into write bursts
  asu_axi_write_path u_write_path (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .evict_req(evict_req),
    .evict_line(evict_line),
    .evict_grant(evict_grant),
    .evict_valid(evict_valid),
    .evict_data(evict_data),
    .axi_awvalid(awvalid),
    .axi_awready(awready),
    .axi_awid(axi_awid),
    .axi_awline(awline),
    .axi_wvalid(wvalid),
    .axi_wready(wready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_bvalid(bvalid),
    .axi_bready(bready),
    .axi_bid(axi_bid),
    .axi_berror(axi_bresp[1]),
    .query_line(queue_head),
    .query_hit(head_written),
    .write_error(write_error)
  );

  assign axi_awaddr = {awline, 6'd0};
  assign axi_awlen = BURST_LENGTH;
  assign axi_awsize = BURST_SIZE;
  assign axi_awburst = BURST_INCR;
  assign axi_wstrb = '1;

endmodule
