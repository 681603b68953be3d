// Eviction grant, write line buffer and write channels

module asu_axi_write_path
  import asu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [BANKS-1:0]             evict_req,
  input  logic [BANKS*LINE_ADDR_W-1:0] evict_line,
  output logic [BANKS-1:0]             evict_grant,
  input  logic [BANKS-1:0]             evict_valid,
  input  logic [BANKS*64-1:0]          evict_data,

  output logic                         axi_awvalid,
  input  logic                         axi_awready,
  output logic [1:0]                   axi_awid,
  output logic [LINE_ADDR_W-1:0]       axi_awline,
  output logic                         axi_wvalid,
  input  logic                         axi_wready,
  output logic [255:0]                 axi_wdata,
  output logic                         axi_wlast,
  input  logic                         axi_bvalid,
  output logic                         axi_bready,
  input  logic [1:0]                   axi_bid,
  input  logic                         axi_berror,

  input  logic [BANKS*LINE_ADDR_W-1:0] query_line,
  output logic [BANKS-1:0]             query_hit,
  output logic                         write_error
);

  localparam int LANES = 4;

  logic                   table_full;
  logic                   busy;
  logic                   grant_found;
  logic [1:0]             grant_choice;
  logic                   grant;
  logic [1:0]             grant_last_q;
  logic [BANKS-1:0]       evict_grant_q;
  logic [BANKS-1:0]       owner_q;
  logic [1:0]             owner_id;
  logic                   gather_q;
  logic                   capture_q;
  logic [2:0]             count_q;
  logic                   transfer;
  logic                   last_transfer;
  logic [63:0]            transfer_data;
  logic [LINE_ADDR_W-1:0] owner_line;
  logic                   awvalid_q;
  logic [1:0]             awid_q;
  logic [LINE_ADDR_W-1:0] awline_q;
  logic                   address_clk;
  logic                   wvalid_q;
  logic                   wlast_q;
  logic                   advance;
  logic                   bready_q;
  logic                   response_valid_q;
  logic [1:0]             response_id_q;
  logic                   response_error_q;

  // Grant the buffer to one waiting bank while it is free
  assign busy = gather_q | awvalid_q | wvalid_q;

  asu_axi_arbiter u_grant_arbiter (
    .request(evict_req),
    .last(grant_last_q),
    .found(grant_found),
    .choice(grant_choice)
  );

  assign grant = grant_found & ~busy & ~table_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_last_q <= 2'd3;
      evict_grant_q <= '0;
      owner_q <= '0;
      gather_q <= 1'b0;
      capture_q <= 1'b0;
      count_q <= 3'd0;
    end else begin
      capture_q <= grant;
      if (grant) begin
        grant_last_q <= grant_choice;
        evict_grant_q <= BANKS'(1) << grant_choice;
        owner_q <= BANKS'(1) << grant_choice;
        gather_q <= 1'b1;
        count_q <= 3'd0;
      end else begin
        evict_grant_q <= '0;
        if (transfer) begin
          count_q <= count_q + 3'd1;
        end
        if (last_transfer) begin
          gather_q <= 1'b0;
        end
      end
    end
  end

  assign evict_grant = evict_grant_q;

  // Select the owner's line and transfers
  always_comb begin
    owner_line = '0;
    transfer_data = '0;
    transfer = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      owner_line = owner_line | (evict_line[b*LINE_ADDR_W +: LINE_ADDR_W] & {LINE_ADDR_W{owner_q[b]}});
      transfer_data = transfer_data | (evict_data[b*64 +: 64] & {64{owner_q[b]}});
      transfer = transfer | (evict_valid[b] & owner_q[b]);
    end
    transfer = transfer & gather_q;
  end

  assign owner_id = {owner_q[3] | owner_q[2], owner_q[3] | owner_q[1]};
  assign last_transfer = transfer & (count_q == 3'd7);

  // Record the line for the write address and the read-after-write hold
  asu_clock_gate u_address_gate (
    .clk(clk),
    .enable(capture_q),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    awline_q <= owner_line;
    awid_q <= owner_id;
  end

  asu_axi_write_table u_write_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allocate(capture_q),
    .allocate_line(owner_line),
    .allocate_id(owner_id),
    .release_valid(response_valid_q),
    .release_id(response_id_q),
    .query_line(query_line),
    .query_hit(query_hit),
    .full(table_full)
  );

  // Send the write address and both beats once the line is complete
  assign advance = wvalid_q & axi_wready & ~wlast_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      wlast_q <= 1'b0;
    end else begin
      if (last_transfer) begin
        awvalid_q <= 1'b1;
      end else if (axi_awready) begin
        awvalid_q <= 1'b0;
      end
      if (last_transfer) begin
        wvalid_q <= 1'b1;
        wlast_q <= 1'b0;
      end else if (advance) begin
        wlast_q <= 1'b1;
      end else if (axi_wready) begin
        wvalid_q <= 1'b0;
      end
    end
  end

  // Gather transfers into the two beats; beat 1 moves down after beat 0 is taken
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        low_load;
    logic        high_load;
    logic [63:0] low_beat_q;
    logic [63:0] high_beat_q;
    logic        low_clk;
    logic        high_clk;

    assign low_load = transfer & (count_q == 3'(k));
    assign high_load = transfer & (count_q == 3'(k + LANES));

    asu_clock_gate u_low_gate (
      .clk(clk),
      .enable(low_load | advance),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    asu_clock_gate u_high_gate (
      .clk(clk),
      .enable(high_load),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_beat_q <= gather_q ? transfer_data : high_beat_q;
    end

    always_ff @(posedge high_clk) begin
      high_beat_q <= transfer_data;
    end

    assign axi_wdata[k*64 +: 64] = low_beat_q;
  end

  assign axi_awvalid = awvalid_q;
  assign axi_awid = awid_q;
  assign axi_awline = awline_q;
  assign axi_wvalid = wvalid_q;
  assign axi_wlast = wlast_q;

  // Capture write responses; every response can be taken at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      response_valid_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      response_valid_q <= axi_bvalid & bready_q;
    end
  end

  always_ff @(posedge clk) begin
    response_id_q <= axi_bid;
    response_error_q <= axi_berror;
  end

  assign axi_bready = bready_q;
  assign write_error = response_valid_q & response_error_q;

endmodule
