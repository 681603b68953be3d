// Banyoles-ASU top level

module asu_top
  import asu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      scan_en,
  // Chains 20 and 21 of the top's own registers are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [21:0]               scan_out,
  input  logic [2:0]                ring_node_id,

  input  logic [PLANES-1:0]         plane_req_valid,
  // Bits [127:122] of each request flit are reserved and not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PLANES*128-1:0]     plane_req_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PLANES-1:0]         plane_req_credit,
  output logic [PLANES-1:0]         plane_rsp_valid,
  output logic [PLANES*64-1:0]      plane_rsp_flit,
  input  logic [PLANES-1:0]         plane_rsp_credit,
  output logic [PLANES-1:0]         plane_link_up,

  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [1:0]                axi_awid,
  output logic [ADDR_W-1:0]         axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  output logic [255:0]              axi_wdata,
  output logic [31:0]               axi_wstrb,
  output logic                      axi_wlast,
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  input  logic [1:0]                axi_bid,
  input  logic [1:0]                axi_bresp,
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [1:0]                axi_arid,
  output logic [ADDR_W-1:0]         axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [1:0]                axi_rid,
  input  logic [255:0]              axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  input  logic                      ring_in_valid,
  input  logic [47:0]               ring_in_flit,
  output logic                      ring_out_valid,
  output logic [47:0]               ring_out_flit
);

  logic                         core_rst_n;
  logic [PLANES*BANK_REQ_PLANE_LSB-1:0] plane_request_bits;
  logic [PLANES*BANK_RSP_PLANE_LSB-1:0] plane_response_bits;
  logic                         top_rst_n_q;
  logic                         ring_domain_rst_n;
  logic [BANKS-1:0]             bank_req_valid;
  logic [BANKS*BANK_REQ_W-1:0]  bank_req_data;
  logic [BANKS-1:0]             bank_req_credit;
  logic [BANKS-1:0]             bank_rsp_valid;
  logic [BANKS*BANK_RSP_W-1:0]  bank_rsp_data;
  logic [BANKS-1:0]             bank_rsp_credit;
  logic [BANKS-1:0]             fill_req_valid;
  logic [BANKS*LINE_ADDR_W-1:0] fill_req_line;
  logic [BANKS-1:0]             fill_req_credit;
  logic [BANKS-1:0]             fill_valid;
  logic [63:0]                  fill_data;
  logic                         fill_error;
  logic [BANKS-1:0]             fill_credit;
  logic [BANKS-1:0]             evict_req;
  logic [BANKS*LINE_ADDR_W-1:0] evict_line;
  logic [BANKS-1:0]             evict_grant;
  logic [BANKS-1:0]             evict_valid;
  logic [BANKS*64-1:0]          evict_data;
  logic [BANKS-1:0]             stat_miss;
  logic                         read_error;
  logic                         write_error;
  logic                         ring_request;
  logic [7:0]                   ring_address;
  logic                         ring_write;
  logic [31:0]                  ring_data;
  logic                         ring_acknowledge;
  logic [31:0]                  ring_read_data;
  logic                         ring_error;

  // Synchronize both resets
  asu_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  asu_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n(ring_domain_rst_n)
  );

  // Delay the core reset of the top's own logic by the register that each partition has at its pin, so that
  // every core register leaves reset on the same edge
  always_ff @(posedge clk) begin
    top_rst_n_q <= core_rst_n;
  end

  // Used bits of the plane flits; the reserved response bits are zero
  for (genvar p = 0; p < PLANES; p++) begin : g_plane_bits
    assign plane_request_bits[BANK_REQ_PLANE_LSB*p +: BANK_REQ_PLANE_LSB] = plane_req_flit[REQ_FLIT_W*p +: BANK_REQ_PLANE_LSB];
    assign plane_rsp_flit[RSP_FLIT_W*p +: RSP_FLIT_W] = {(RSP_FLIT_W - BANK_RSP_PLANE_LSB)'(0), plane_response_bits[BANK_RSP_PLANE_LSB*p +: BANK_RSP_PLANE_LSB]};
  end

  // Ingress partition
  asu_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .plane_req_valid(plane_req_valid),
    .plane_req_flit(plane_request_bits),
    .plane_req_credit(plane_req_credit),
    .plane_rsp_valid(plane_rsp_valid),
    .plane_rsp_flit(plane_response_bits),
    .plane_rsp_credit(plane_rsp_credit),
    .plane_link_up(plane_link_up),
    .bank_req_valid(bank_req_valid),
    .bank_req_data(bank_req_data),
    .bank_req_credit(bank_req_credit),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_data(bank_rsp_data),
    .bank_rsp_credit(bank_rsp_credit)
  );

  // Bank partitions
  asu_bank u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .req_valid(bank_req_valid[0]),
    .req_data(bank_req_data[0*BANK_REQ_W +: BANK_REQ_W]),
    .req_credit(bank_req_credit[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_data(bank_rsp_data[0*BANK_RSP_W +: BANK_RSP_W]),
    .rsp_credit(bank_rsp_credit[0]),
    .fill_req_valid(fill_req_valid[0]),
    .fill_req_line(fill_req_line[0*LINE_ADDR_W +: LINE_ADDR_W]),
    .fill_req_credit(fill_req_credit[0]),
    .fill_valid(fill_valid[0]),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_credit(fill_credit[0]),
    .evict_req(evict_req[0]),
    .evict_line(evict_line[0*LINE_ADDR_W +: LINE_ADDR_W]),
    .evict_grant(evict_grant[0]),
    .evict_valid(evict_valid[0]),
    .evict_data(evict_data[0*64 +: 64]),
    .stat_miss(stat_miss[0])
  );

  asu_bank u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .req_valid(bank_req_valid[1]),
    .req_data(bank_req_data[1*BANK_REQ_W +: BANK_REQ_W]),
    .req_credit(bank_req_credit[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_data(bank_rsp_data[1*BANK_RSP_W +: BANK_RSP_W]),
    .rsp_credit(bank_rsp_credit[1]),
    .fill_req_valid(fill_req_valid[1]),
    .fill_req_line(fill_req_line[1*LINE_ADDR_W +: LINE_ADDR_W]),
    .fill_req_credit(fill_req_credit[1]),
    .fill_valid(fill_valid[1]),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_credit(fill_credit[1]),
    .evict_req(evict_req[1]),
    .evict_line(evict_line[1*LINE_ADDR_W +: LINE_ADDR_W]),
    .evict_grant(evict_grant[1]),
    .evict_valid(evict_valid[1]),
    .evict_data(evict_data[1*64 +: 64]),
    .stat_miss(stat_miss[1])
  );

  asu_bank u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .req_valid(bank_req_valid[2]),
    .req_data(bank_req_data[2*BANK_REQ_W +: BANK_REQ_W]),
    .req_credit(bank_req_credit[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_data(bank_rsp_data[2*BANK_RSP_W +: BANK_RSP_W]),
    .rsp_credit(bank_rsp_credit[2]),
    .fill_req_valid(fill_req_valid[2]),
    .fill_req_line(fill_req_line[2*LINE_ADDR_W +: LINE_ADDR_W]),
    .fill_req_credit(fill_req_credit[2]),
    .fill_valid(fill_valid[2]),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_credit(fill_credit[2]),
    .evict_req(evict_req[2]),
    .evict_line(evict_line[2*LINE_ADDR_W +: LINE_ADDR_W]),
    .evict_grant(evict_grant[2]),
    .evict_valid(evict_valid[2]),
    .evict_data(evict_data[2*64 +: 64]),
    .stat_miss(stat_miss[2])
  );

  asu_bank u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .req_valid(bank_req_valid[3]),
    .req_data(bank_req_data[3*BANK_REQ_W +: BANK_REQ_W]),
    .req_credit(bank_req_credit[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_data(bank_rsp_data[3*BANK_RSP_W +: BANK_RSP_W]),
    .rsp_credit(bank_rsp_credit[3]),
    .fill_req_valid(fill_req_valid[3]),
    .fill_req_line(fill_req_line[3*LINE_ADDR_W +: LINE_ADDR_W]),
    .fill_req_credit(fill_req_credit[3]),
    .fill_valid(fill_valid[3]),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_credit(fill_credit[3]),
    .evict_req(evict_req[3]),
    .evict_line(evict_line[3*LINE_ADDR_W +: LINE_ADDR_W]),
    .evict_grant(evict_grant[3]),
    .evict_valid(evict_valid[3]),
    .evict_data(evict_data[3*64 +: 64]),
    .stat_miss(stat_miss[3])
  );

  // Fills and evictions on the AXI4 port
  asu_axi_unit u_axi_unit (
    .clk(clk),
    .rst_n(top_rst_n_q),
    .rst_n_pin(rst_n),
    .scan_en(scan_en),
    .fill_req_valid(fill_req_valid),
    .fill_req_line(fill_req_line),
    .fill_req_credit(fill_req_credit),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_credit(fill_credit),
    .evict_req(evict_req),
    .evict_line(evict_line),
    .evict_grant(evict_grant),
    .evict_valid(evict_valid),
    .evict_data(evict_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .read_error(read_error),
    .write_error(write_error)
  );

  // Ring node in the ring clock domain
  asu_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .scan_en(scan_en),
    .node_id(ring_node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit),
    .request(ring_request),
    .request_address(ring_address),
    .request_write(ring_write),
    .request_data(ring_data),
    .acknowledge(ring_acknowledge),
    .acknowledge_data(ring_read_data),
    .acknowledge_error(ring_error)
  );

  // Registers in the core clock domain
  asu_registers u_registers (
    .clk(clk),
    .rst_n(top_rst_n_q),
    .scan_en(scan_en),
    .node_id(ring_node_id),
    .ring_request(ring_request),
    .ring_address(ring_address),
    .ring_write(ring_write),
    .ring_data(ring_data),
    .ring_acknowledge(ring_acknowledge),
    .ring_read_data(ring_read_data),
    .ring_error(ring_error),
    .read_error(read_error),
    .write_error(write_error),
    .stat_miss(stat_miss)
  );

  // Top chains are tied off until the scan cells are stitched
  assign scan_out[21:20] = 2'b00;

endmodule
