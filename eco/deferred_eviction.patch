--- a/rtl/bank/asu_bank_issue.sv
+++ b/rtl/bank/asu_bank_issue.sv
@@ -99,6 +99,13 @@
   logic                  first_open;
   logic                  later_busy;
   logic                  later_busy_q;
+  logic                  new_at_evict_index;
+  logic                  new_other_line;
+  logic                  victim_targeted;
+  logic                  replay_full;
+  logic [1:0]            defer_count_q;
+  logic                  defer_spent;
+  logic                  defer_hold;
   logic                  is_new;
   logic [1:0]            new_in_flight;
   logic                  room_ok;
@@ -146,10 +153,37 @@
     end
   end
 
+  // Take a request at the input to the eviction's index, but not to the
+  // requested line, as one to the victim. The victim's tag is only in the
+  // tag macro, so a third line of the index counts too. Only a dirty victim
+  // is held.
+  assign new_at_evict_index = new_key[9:4] == evict_index;
+  assign new_other_line = new_data[REQ_ADDR_LSB + 10 +: TAG_W] != evict_line[LINE_ADDR_W-1:INDEX_W];
+  assign victim_targeted = evict_hold & evict_victim_dirty & new_valid & new_at_evict_index & new_other_line;
+
+  // Defer the eviction for such requests, never while the replay queue is
+  // full. The hold runs for three cycles in a row at most, and once it lets
+  // go it is spent until the next eviction.
+  assign replay_full = replay_free == '0;
+  assign defer_spent = defer_count_q == 2'd3;
+  assign defer_hold = victim_targeted & ~replay_full & ~defer_spent;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      defer_count_q <= 2'd0;
+    end else if (!evict_hold) begin
+      defer_count_q <= 2'd0;
+    end else if (defer_hold) begin
+      defer_count_q <= defer_count_q + 2'd1;
+    end else if (defer_count_q != 2'd0) begin
+      defer_count_q <= 2'd3;
+    end
+  end
+
   // New requests give way to the first eviction op as soon as the ops
   // ahead of the issue register allow it. An op to that index in the issue
   // register then costs one empty slot, which keeps this path short.
-  assign first_open = lower_open & ~replay_valid & evict_ready & ~later_busy_q;
+  assign first_open = lower_open & ~replay_valid & evict_ready & ~later_busy_q & ~defer_hold;
 
   // Keep a replay entry for every new atomic that can still miss
   assign is_new = is_atomic_q & ~is_replay_q;
@@ -166,7 +200,7 @@
   assign replay_go = lower_open & replay_valid & credit_ok & ~replay_fp_hold;
   assign first_go = first_open & ~(is_valid_q & (is_key[9:4] == evict_index));
   assign new_go = lower_open & ~replay_valid & ~first_open & new_valid & credit_ok & room_ok & ~new_fp_hold
-                & ~(evict_hold & (new_key[9:4] == evict_index));
+                & ~(evict_hold & new_at_evict_index & ~defer_hold);
   assign any_go = second_go | fill_go | replay_go | first_go | new_go;
 
   assign new_take = new_go;
