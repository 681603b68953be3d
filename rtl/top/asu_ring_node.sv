// Control ring node

module asu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [2:0]  node_id,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_flit,

  output logic        request,
  output logic [7:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error
);

  localparam int DATA_LSB = 0;
  localparam int ADDRESS_LSB = 32;
  localparam int WRITE_BIT = 40;
  localparam int RESPONSE_BIT = 41;
  localparam int NODE_LSB = 42;

  logic [2:0]  node_id_q;
  logic        acknowledge_sync;
  logic        request_q;
  logic        release_q;
  logic        respond_q;
  logic        idle;
  logic        for_this_node;
  logic        take;
  logic        insert;
  logic        finish;
  logic [7:0]  address_q;
  logic        write_q;
  logic [31:0] data_q;
  logic        hold_clk;
  logic [31:0] read_data_q;
  logic        error_q;
  logic        result_clk;
  logic [47:0] response_flit;
  logic        out_valid_q;
  logic [47:0] out_flit_q;

  // Sample the static node number
  always_ff @(posedge ring_clk) begin
    node_id_q <= node_id;
  end

  // Synchronize the core acknowledge
  asu_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // Take a request for this node only when idle and out of reset
  assign idle = ring_rst_n & ~request_q & ~release_q & ~respond_q & ~acknowledge_sync;
  assign for_this_node = ring_in_valid & ~ring_in_flit[RESPONSE_BIT] & (ring_in_flit[NODE_LSB +: 3] == node_id_q);
  assign take = for_this_node & idle;

  // Put the response into the first empty slot
  assign insert = ring_rst_n & respond_q & ~ring_in_valid;

  // Run the four-phase handshake
  assign finish = request_q & acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
      release_q <= 1'b0;
      respond_q <= 1'b0;
    end else begin
      if (take) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end
      if (finish) begin
        release_q <= 1'b1;
      end else if (!acknowledge_sync) begin
        release_q <= 1'b0;
      end
      if (release_q && !acknowledge_sync) begin
        respond_q <= 1'b1;
      end else if (insert) begin
        respond_q <= 1'b0;
      end
    end
  end

  assign request = request_q;

  // Hold the request payload while the request is high
  asu_clock_gate u_hold_gate (
    .clk(ring_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    address_q <= ring_in_flit[ADDRESS_LSB +: 8];
    write_q <= ring_in_flit[WRITE_BIT];
    data_q <= ring_in_flit[DATA_LSB +: 32];
  end

  assign request_address = address_q;
  assign request_write = write_q;
  assign request_data = data_q;

  // Capture the result, which the core holds while its acknowledge is high
  asu_clock_gate u_result_gate (
    .clk(ring_clk),
    .enable(finish),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_data_q <= acknowledge_data;
    error_q <= acknowledge_error;
  end

  assign response_flit = {2'b00, error_q, node_id_q, 1'b1, write_q, address_q, read_data_q};

  // Pass frames through; this register has no reset, so frames for other nodes survive a ring reset
  always_ff @(posedge ring_clk) begin
    out_valid_q <= (ring_in_valid & ~take) | insert;
    out_flit_q <= insert ? response_flit : ring_in_flit;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_flit = out_flit_q;

endmodule
