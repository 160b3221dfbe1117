C0: a same-flow follower picks in the cycle after its predecessor

The follower check of A0 and B0 holds a follower for a cycle whenever an enabled
channel of its group could be masked by its predecessor's arrival, so a burst of
one flow into a group whose backlogs spread about a window takes 54 cycles for
32 descriptors. From C0 on, the follower leaves out the channels that the check
marks and picks among the others. It is held only when no unmarked channel of
the group lies below the sampled group bound, so that a channel loaded far
ahead of the others does not draw the follower.


--- a/rtl/dbd_distributor.sv
+++ b/rtl/dbd_distributor.sv
@@ -180,6 +180,8 @@
   logic [21:0]        limit_picked;
   logic [21:0]        limit_previous;
   logic [31:0]        held;
+  logic [31:0]        below_bound;
+  logic [31:0]        follower_marked;
 
   logic               candidate_port;
   logic [31:0]        live;
@@ -265,7 +267,11 @@
     end
   end
 
-  assign eligible_next = mask_port ? (mask_row & channel_enable & ~window_masked) : 32'd0;
+  // A same-flow follower checked against its predecessor leaves out the
+  // channels that the check marks (see the follower check below), so it can
+  // pick in the cycle after its predecessor without being held.
+  assign follower_marked = (hold_check && candidate_group[5] == PORT_BIT) ? held : 32'd0;
+  assign eligible_next = mask_port ? (mask_row & channel_enable & ~window_masked & ~follower_marked) : 32'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -325,6 +331,7 @@
 
   always_comb begin
     for (int c = 0; c < 32; c++) begin
+      below_bound[c] = lag[c][19:8] < bound_seen[19:8];
       held[c] = candidate_row[c]
                 && ((!limit_bound[21] && below21({1'b0, lag[c]}, limit_bound[20:0]))
                     || (picked_hit && !limit_picked[21] && below21({1'b0, lag[c]}, limit_picked[20:0]))
@@ -333,11 +340,18 @@
   end
 
   // Register the hold request
+  // A follower with marked channels is held only when no unmarked channel
+  // of the group lies below the sampled bound, so that a channel loaded far
+  // ahead of the others does not draw the follower, and with it the flow's
+  // horizon. The compare takes the upper 12 bits, in steps of 256 bytes,
+  // because each bit is one more backlog net to reach in the ECO; a channel
+  // in the bound's own step counts as not below, which only holds more.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hold_request <= 1'b0;
     end else begin
-      hold_request <= hold_check && candidate_group[5] == PORT_BIT && |held;
+      hold_request <= hold_check && candidate_group[5] == PORT_BIT && |held
+                      && !(|(candidate_row & ~held & below_bound));
     end
   end
 
@@ -696,9 +710,10 @@
     |-> follower_covered(eligible, bound_seen, pick_valid ? pick_one_hot : 32'd0, pick_raise,
                          previous_valid ? previous_one_hot : 32'd0, previous_raise, lag));
 
-  // Check that a follower let through lies within reach of every choice
-  // No channel of the group lies below any channel that the predecessor can
-  // take by more than the predecessor's window less its length.
+  // Check that a follower lies within reach of every choice
+  // No channel that the follower keeps lies below any channel that the
+  // predecessor can take by more than the predecessor's window less its
+  // length.
   function automatic logic follower_clear(input logic [31:0] row, input logic [31:0] choice,
                                           input logic signed [17:0] gap, input logic [31:0][19:0] lags);
     for (int c = 0; c < 32; c++) begin
@@ -712,8 +727,8 @@
   endfunction
 
   assert property (@(posedge clk)
-    (hold_check && candidate_group[5] == PORT_BIT && !(|held))
-    |-> follower_clear(candidate_row, eligible, follower_gap, lag));
+    (hold_check && candidate_group[5] == PORT_BIT)
+    |-> follower_clear(candidate_row & ~held, eligible, follower_gap, lag));
 
   // Report groups with room and credit
   always_comb begin
