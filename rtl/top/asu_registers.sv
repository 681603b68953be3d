// Control and status registers

module asu_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  node_id,

  input  logic        ring_request,
  input  logic [7:0]  ring_address,
  input  logic        ring_write,
  input  logic [31:0] ring_data,
  output logic        ring_acknowledge,
  output logic [31:0] ring_read_data,
  output logic        ring_error,

  input  logic        read_error,
  input  logic        write_error,
  input  logic [3:0]  stat_miss
);

  localparam logic [31:0] ID_VALUE = 32'h0A5C_0000;
  localparam int COUNTERS = 6;

  logic                 request_sync;
  logic [2:0]           node_id_q;
  logic                 start;
  logic                 access_q;
  logic                 acknowledge_q;
  logic [7:0]           address_q;
  logic                 write_q;
  logic [31:0]          data_q;
  logic                 payload_clk;
  logic                 known;
  logic                 refused;
  logic                 write_accepted;
  logic [31:0]          scratch_q;
  logic                 scratch_clk;
  logic [31:0]          read_value;
  logic [31:0]          read_data_q;
  logic                 error_q;
  logic                 result_clk;
  logic [COUNTERS-1:0]  counter_event;
  logic [COUNTERS-1:0]  counter_clear;
  logic [31:0]          counter_value [COUNTERS];

  // Synchronize the ring request
  asu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .async_in(ring_request),
    .sync_out(request_sync)
  );

  // Sample the static node number
  always_ff @(posedge clk) begin
    node_id_q <= node_id;
  end

  // Start once per request, after the previous acknowledge has dropped
  assign start = request_sync & ~access_q & ~acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= start;
    end
  end

  // Keep the acknowledge out of the core reset, so that it falls only once
  // the ring side has dropped its request. A reset in mid-handshake can then
  // neither cut the acknowledge short nor start the same access again.
  always_ff @(posedge clk) begin
    if (access_q) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  assign ring_acknowledge = acknowledge_q;

  // Capture the payload, which the ring side holds while its request is high
  asu_clock_gate u_payload_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    address_q <= ring_address;
    write_q <= ring_write;
    data_q <= ring_data;
  end

  // Decode the address
  assign known = address_q[7:3] == 5'd0;
  assign refused = ~known | (write_q & (address_q[2:0] == 3'd0));
  assign write_accepted = access_q & write_q & ~refused;

  // Scratch register
  asu_clock_gate u_scratch_gate (
    .clk(clk),
    .enable((write_accepted & (address_q[2:0] == 3'd1)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch_q <= 32'd0;
    end else begin
      scratch_q <= data_q;
    end
  end

  // Error and miss counters at addresses 2 to 7
  assign counter_event = {stat_miss, write_error, read_error};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    assign counter_clear[c] = write_accepted & (address_q[2:0] == 3'(c + 2));

    asu_status_counter u_counter (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .event_pulse(counter_event[c]),
      .clear(counter_clear[c]),
      .count(counter_value[c])
    );
  end

  // Read the addressed register; a write returns the value it replaced
  always_comb begin
    case (address_q[2:0])
      3'd0: read_value = ID_VALUE | {29'd0, node_id_q};
      3'd1: read_value = scratch_q;
      3'd2: read_value = counter_value[0];
      3'd3: read_value = counter_value[1];
      3'd4: read_value = counter_value[2];
      3'd5: read_value = counter_value[3];
      3'd6: read_value = counter_value[4];
      default: read_value = counter_value[5];
    endcase
  end

  // Hold the result for the ring side while the acknowledge is high
  asu_clock_gate u_result_gate (
    .clk(clk),
    .enable(access_q),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_data_q <= known ? read_value : 32'd0;
    error_q <= refused;
  end

  assign ring_read_data = read_data_q;
  assign ring_error = error_q;

endmodule
