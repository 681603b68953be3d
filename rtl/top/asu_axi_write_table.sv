// Outstanding write line addresses

module asu_axi_write_table
  import asu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   allocate,
  input  logic [LINE_ADDR_W-1:0] allocate_line,
  input  logic [1:0]             allocate_id,
  input  logic                   release_valid,
  input  logic [1:0]             release_id,
  input  logic [BANKS*LINE_ADDR_W-1:0] query_line,
  output logic [BANKS-1:0]             query_hit,
  output logic                   full
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] same_release_id;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] same_allocate_id;
  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] entry_hit [BANKS];
  logic [1:0]         older_count;

  // Pick the lowest free entry
  assign free_entry = ~valid_q & (valid_q + 4'd1);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [LINE_ADDR_W-1:0] line_q;
    logic [1:0]             id_q;
    logic [1:0]             older_q;
    logic                   entry_clk;

    // Compare with the release, the allocation and the queries
    assign same_release_id[e] = valid_q[e] & (id_q == release_id);
    assign released[e] = release_valid & same_release_id[e] & (older_q == 2'd0);
    assign same_allocate_id[e] = valid_q[e] & ~released[e] & (id_q == allocate_id);
    for (genvar b = 0; b < BANKS; b++) begin : g_query
      assign entry_hit[b][e] = valid_q[e] & (line_q == query_line[b*LINE_ADDR_W +: LINE_ADDR_W]);
    end

    // Count older writes of the same ID, which are answered first
    always_ff @(posedge clk) begin
      if (allocate && free_entry[e]) begin
        older_q <= older_count;
      end else if (release_valid && same_release_id[e] && !released[e]) begin
        older_q <= older_q - 2'd1;
      end
    end

    // Store line and ID
    asu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(allocate & free_entry[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= allocate_line;
      id_q <= allocate_id;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_hit
    assign query_hit[b] = |entry_hit[b];
  end
  assign full = &valid_q;

  // Count the valid entries of the new entry's ID
  always_comb begin
    older_count = 2'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      older_count = older_count + {1'b0, same_allocate_id[e]};
    end
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~released) | (allocate ? free_entry : '0);
    end
  end

endmodule
