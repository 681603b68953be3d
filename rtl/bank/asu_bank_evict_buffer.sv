// Bank eviction buffer

module asu_bank_evict_buffer
  import asu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Eviction ops
  input  logic                   reserve,
  input  logic                   m_evict_first,
  input  logic                   m_evict_second,
  input  logic                   m_victim_dirty,
  input  logic [TAG_W-1:0]       m_victim_tag,
  input  logic [INDEX_W-1:0]     m_index,
  input  logic [255:0]           row_data,
  input  logic                   cancel,

  output logic                   busy,
  output logic [LINE_ADDR_W-1:0] line,

  // Eviction port
  output logic                   evict_req,
  output logic [LINE_ADDR_W-1:0] evict_line,
  input  logic                   evict_grant,
  output logic                   evict_valid,
  output logic [63:0]            evict_data
);

  typedef enum logic [1:0] {
    IDLE,
    RESERVED,
    REQUEST,
    SEND
  } state_t;

  state_t                 state_q;
  logic                   grant_q;
  logic                   evict_req_q;
  logic                   evict_valid_q;
  logic [63:0]            evict_data_q;
  logic                   data_clk;
  logic [2:0]             transfer_q;
  logic                   start;
  logic                   sending;
  logic                   last;
  logic [255:0]           row_q [2];
  logic [1:0]             row_clk;
  logic [LINE_ADDR_W-1:0] line_q;
  logic [255:0]           send_row;
  logic [1:0]             send_column;

  // Capture the victim rows and line address
  for (genvar r = 0; r < 2; r++) begin : g_row
    asu_clock_gate u_gate (
      .clk(clk),
      .enable(m_victim_dirty & ((r == 0) ? m_evict_first : m_evict_second)),
      .test_enable(scan_en),
      .gated_clk(row_clk[r])
    );

    logic [255:0] data_q;

    always_ff @(posedge row_clk[r]) begin
      data_q <= row_data;
    end

    assign row_q[r] = data_q;
  end

  always_ff @(posedge row_clk[0]) begin
    line_q <= {m_victim_tag, m_index};
  end

  // Request the write buffer, then send the eight transfers two cycles
  // after the grant
  assign start = (state_q == REQUEST) & grant_q;
  assign sending = start | (state_q == SEND);
  assign last = (state_q == SEND) & (transfer_q == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      grant_q <= 1'b0;
      evict_req_q <= 1'b0;
      evict_valid_q <= 1'b0;
      transfer_q <= 3'd0;
    end else begin
      grant_q <= evict_grant;
      evict_valid_q <= sending;
      case (state_q)
        IDLE: begin
          if (reserve) begin
            state_q <= RESERVED;
          end
        end
        RESERVED: begin
          if (m_evict_second) begin
            state_q <= cancel ? IDLE : REQUEST;
            evict_req_q <= ~cancel;
          end
        end
        REQUEST: begin
          if (grant_q) begin
            state_q <= SEND;
            evict_req_q <= 1'b0;
          end
        end
        default: begin
          if (last) begin
            state_q <= IDLE;
          end
        end
      endcase
      if (start) begin
        transfer_q <= 3'd1;
      end else if (state_q == SEND) begin
        transfer_q <= transfer_q + 3'd1;
      end
    end
  end

  asu_clock_gate u_data_gate (
    .clk(clk),
    .enable(sending),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // Transfer k is row k/4, column k%4
  assign send_row = row_q[start ? 1'b0 : transfer_q[2]];
  assign send_column = start ? 2'd0 : transfer_q[1:0];

  always_ff @(posedge data_clk) begin
    evict_data_q <= send_row[64 * send_column +: 64];
  end

  assign busy = (state_q != IDLE);
  assign line = line_q;
  assign evict_req = evict_req_q;
  assign evict_line = line_q;
  assign evict_valid = evict_valid_q;
  assign evict_data = evict_data_q;

endmodule
