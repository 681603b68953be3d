// Request buffer with one queue per bank

module asu_request_buffer #(
  parameter  int ENTRIES = 8,
  parameter  int QUEUES = 4,
  parameter  int WIDTH = 122,
  localparam int QUEUE_W = $clog2(QUEUES)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [QUEUE_W-1:0]           push_queue,
  input  logic [WIDTH-1:0]             push_data,
  input  logic [QUEUES-1:0]            pop,
  output logic [QUEUES-1:0]            ready,
  output logic [QUEUES-1:0][WIDTH-1:0] head_data
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // position of the pair i < j in the pair vector
  function automatic int pair_index(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  logic [ENTRIES-1:0]              valid_q;
  logic [ENTRIES-1:0][QUEUE_W-1:0] queue_q;
  logic [ENTRIES-1:0][WIDTH-1:0]   data_q;

  // One bit per pair i < j, set while i is older than j. The bits of
  // a free entry are never read, so they need no reset.
  logic [PAIRS-1:0]                older_q;

  logic [ENTRIES-1:0]              write;
  logic                            order_clk;
  logic [ENTRIES-1:0]              waiting;
  logic [QUEUES-1:0][ENTRIES-1:0]  head;

  // Pick the lowest free entry for the arrival
  always_comb begin
    logic found;
    found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      write[e] = push & ~valid_q[e] & ~found;
      found = found | ~valid_q[e];
    end
  end

  // Find entries with an older entry of the same queue ahead
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiting[e] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < e) begin
          waiting[e] = waiting[e] | (valid_q[j] & (queue_q[j] == queue_q[e]) & older_q[pair_index(j, e)]);
        end else if (j > e) begin
          waiting[e] = waiting[e] | (valid_q[j] & (queue_q[j] == queue_q[e]) & ~older_q[pair_index(e, j)]);
        end
      end
    end
  end

  // Mark the oldest entry of every queue as its head
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      ready[q] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        head[q][e] = valid_q[e] & (queue_q[e] == QUEUE_W'(q)) & ~waiting[e];
        ready[q] = ready[q] | (valid_q[e] & (queue_q[e] == QUEUE_W'(q)));
      end
    end
  end

  // Read the head of every queue
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_data[q] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        head_data[q] = head_data[q] | ({WIDTH{head[q][e]}} & data_q[e]);
      end
    end
  end

  // Store the arrival under its own gated clock
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic               entry_clk;
    logic [WIDTH-1:0]   entry_data_q;
    logic [QUEUE_W-1:0] entry_queue_q;

    asu_clock_gate u_gate (
      .clk(clk),
      .enable(write[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= push_data;
      entry_queue_q <= push_queue;
    end

    assign data_q[e] = entry_data_q;
    assign queue_q[e] = entry_queue_q;
  end

  // Track which entries hold a request
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic leaving;
      leaving = 1'b0;
      for (int q = 0; q < QUEUES; q++) begin
        leaving = leaving | (head[q][e] & pop[q]);
      end
      if (!rst_n) begin
        valid_q[e] <= 1'b0;
      end else if (write[e]) begin
        valid_q[e] <= 1'b1;
      end else if (leaving) begin
        valid_q[e] <= 1'b0;
      end
    end
  end

  // Order the arrival behind every other entry. The order changes only
  // when an entry is written.
  asu_clock_gate u_order_gate (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (write[i]) begin
          older_q[pair_index(i, j)] <= 1'b0;
        end else if (write[j]) begin
          older_q[pair_index(i, j)] <= 1'b1;
        end
      end
    end
  end

endmodule
