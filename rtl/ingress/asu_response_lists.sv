// Response lists in a shared entry pool

module asu_response_lists #(
  parameter  int ENTRIES = 20,
  parameter  int LISTS = 8,
  parameter  int DEPTH = 10,
  parameter  int WIDTH = 50,
  localparam int LIST_W = $clog2(LISTS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [LIST_W-1:0]            push_list,
  input  logic [WIDTH-1:0]             push_data,
  input  logic [LISTS-1:0]             pop,
  input  logic [LISTS-1:0]             bypass,
  output logic [LISTS-1:0]             ready,
  output logic [LISTS-1:0][WIDTH-1:0]  head_data
);

  localparam int POSITION_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [ENTRIES-1:0]                 valid_q;
  logic [ENTRIES-1:0][LIST_W-1:0]     list_q;
  logic [ENTRIES-1:0][WIDTH-1:0]      data_q;
  logic [ENTRIES-1:0][POSITION_W-1:0] position_q;
  logic [LISTS-1:0][COUNT_W-1:0]      count_q;

  logic [ENTRIES-1:0]                 write;
  logic                               accepted;
  logic                               passed;
  logic [POSITION_W-1:0]              arrival_position;
  logic [ENTRIES-1:0]                 at_head;
  logic [ENTRIES-1:0]                 advance;
  logic [LISTS-1:0][ENTRIES-1:0]      head;
  logic [ENTRIES-1:0]                 state_clk;

  // Pick the lowest free entry for the arrival
  always_comb begin
    logic found;
    found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      write[e] = push & ~valid_q[e] & ~found;
      found = found | ~valid_q[e];
    end
  end

  assign accepted = push & ~&valid_q;

  // Leave the entry free when the plane takes the arrival straight from
  // the input register. The entry is written all the same, because the
  // grant comes too late for the clock gate.
  assign passed = |(pop & bypass);

  // Place the arrival behind the entries that stay in its list
  always_comb begin
    logic [COUNT_W-1:0] count;
    count = count_q[push_list];
    if (pop[push_list]) begin
      arrival_position = POSITION_W'(count - 1'b1);
    end else begin
      arrival_position = POSITION_W'(count);
    end
  end

  // Find the head entry of every list
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      at_head[e] = valid_q[e] & (position_q[e] == '0);
      advance[e] = pop[list_q[e]];
    end
    for (int l = 0; l < LISTS; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        head[l][e] = at_head[e] & (list_q[e] == LIST_W'(l));
      end
    end
  end

  // Read the head of every list
  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      head_data[l] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        head_data[l] = head_data[l] | ({WIDTH{head[l][e]}} & data_q[e]);
      end
    end
  end

  // Store the arrival under its own gated clock
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              entry_clk;
    logic [WIDTH-1:0]  entry_data_q;
    logic [LIST_W-1:0] entry_list_q;

    asu_clock_gate u_gate (
      .clk(clk),
      .enable(write[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= push_data;
      entry_list_q <= push_list;
    end

    assign data_q[e] = entry_data_q;
    assign list_q[e] = entry_list_q;
  end

  // Track which entries hold a response, and move every entry of a popped
  // list one place forward. An entry's state changes only while it is
  // written or holds a response, so its clock runs only then.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_state
    asu_clock_gate u_state_gate (
      .clk(clk),
      .enable(write[e] | valid_q[e] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(state_clk[e])
    );

    always_ff @(posedge state_clk[e]) begin
      if (!rst_n) begin
        valid_q[e] <= 1'b0;
      end else if (write[e]) begin
        valid_q[e] <= ~passed;
      end else if (at_head[e] & advance[e]) begin
        valid_q[e] <= 1'b0;
      end
    end

    always_ff @(posedge state_clk[e]) begin
      if (write[e]) begin
        position_q[e] <= arrival_position;
      end else if (advance[e]) begin
        position_q[e] <= position_q[e] - 1'b1;
      end
    end
  end

  // Count the entries of every list. A response passed straight through
  // counts as an arrival and a pop together, so its list stays empty.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LISTS; l++) begin
      logic arrive;
      arrive = accepted & (push_list == LIST_W'(l));
      if (!rst_n) begin
        count_q[l] <= '0;
      end else if (arrive & ~pop[l]) begin
        count_q[l] <= count_q[l] + 1'b1;
      end else if (pop[l] & ~arrive) begin
        count_q[l] <= count_q[l] - 1'b1;
      end
    end
  end

  // Report the lists that hold an entry
  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      ready[l] = count_q[l] != '0;
    end
  end

endmodule
