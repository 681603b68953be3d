// Bank tag array

module asu_bank_tag_array
  import asu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Tag port, driven from the issue register
  input  logic               port_enable,
  input  logic               port_write,
  input  logic [INDEX_W-1:0] port_index,
  input  logic [TAG_W-1:0]   port_tag,

  // Lookup in the cycle after issue
  input  logic [INDEX_W-1:0] lookup_index,
  input  logic [TAG_W-1:0]   lookup_tag,
  output logic               lookup_hit,
  output logic [TAG_W-1:0]   read_tag,

  // Victim state for the miss unit
  input  logic [INDEX_W-1:0] victim_index,
  output logic               victim_dirty,

  // Fill-pending state for a missed atomic
  input  logic [INDEX_W-1:0] pending_index,
  output logic               pending,

  // Updates
  input  logic               dirty_set,
  input  logic [INDEX_W-1:0] dirty_index,
  input  logic               valid_set,
  input  logic [INDEX_W-1:0] valid_set_index,
  input  logic               invalidate,
  input  logic [INDEX_W-1:0] invalidate_index,
  input  logic               pending_set,
  input  logic [INDEX_W-1:0] pending_set_index,
  input  logic               pending_clear,
  input  logic [INDEX_W-1:0] pending_clear_index
);

  localparam int LINES = 1 << INDEX_W;

  logic [LINES-1:0] valid_q;
  logic [LINES-1:0] dirty_q;
  logic [LINES-1:0] pending_q;
  logic             state_change;
  logic             state_clk;

  asu_tag_macro u_macro (
    .clk(clk),
    .enable(port_enable),
    .write_enable(port_write),
    .index(port_index),
    .write_tag(port_tag),
    .read_tag(read_tag)
  );

  // Compare the stored tag
  assign lookup_hit = valid_q[lookup_index] & (read_tag == lookup_tag);

  assign victim_dirty = valid_q[victim_index] & dirty_q[victim_index];
  assign pending = pending_q[pending_index];

  // Clock the line state only when it can change. A dirty bit that is
  // already set stays as it is, so setting it again needs no clock.
  assign state_change = ~rst_n | invalidate | valid_set | pending_set | pending_clear
                      | (dirty_set & ~dirty_q[dirty_index]);

  asu_clock_gate u_state_gate (
    .clk(clk),
    .enable(state_change),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  // Update line state
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      dirty_q <= '0;
      pending_q <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (invalidate && invalidate_index == INDEX_W'(i)) begin
          valid_q[i] <= 1'b0;
          dirty_q[i] <= 1'b0;
        end else if (valid_set && valid_set_index == INDEX_W'(i)) begin
          valid_q[i] <= 1'b1;
        end else if (dirty_set && dirty_index == INDEX_W'(i)) begin
          dirty_q[i] <= 1'b1;
        end
        if (pending_set && pending_set_index == INDEX_W'(i)) begin
          pending_q[i] <= 1'b1;
        end else if (pending_clear && pending_clear_index == INDEX_W'(i)) begin
          pending_q[i] <= 1'b0;
        end
      end
    end
  end

endmodule
