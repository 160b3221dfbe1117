C0 bench: the reference model follows the hold rule, with runs for the hold and the resets

A same-flow follower that is checked beside its predecessor's pick now leaves out
the channels that the check marks, so its channel need not be the shallowest one
that the exact window allows. The reference model places such a follower by the
rule whenever every term is known to the bench. The follower's link to its
predecessor comes from the acceptance edges, and U is the group's largest backlog
once the walk has measured the group with channel time frozen, with the two
charge terms. Where a term is not known the model keeps the exact window and
counts the follower. Run burst also checks HELD against the rule and prints its
rate on each RF port as a figure. The new run bandhold covers a follower that is
held because no unmarked channel lies below the sampled bound in the upper 12
bits, and one that is not held and takes the shallowest unmarked channel. The new
run resets runs reset_core, reset_ring and reset_both in turn, with both resets
between them, so that a bench list with a limit on its number of runs keeps all
three.

--- a/model/dbd_model.sv
+++ b/model/dbd_model.sv
@@ -48,8 +48,28 @@
     int channel;
     bit delivered;
     bit lost;
+    longint accepted;
+    int link;
+    longint left;
+    longint head_cycle;
+    longint mask_cycle;
+    longint pick_cycle;
+    bit eligible_known;
+    logic [63:0] eligible_set;
+    logic [31:0] horizon_before;
+    int lag_before;
+    int lag_after;
   } packet_t;
 
+  // Pipeline relation of a descriptor to the one taken before it
+  localparam int LINK_UNKNOWN = -1;
+  localparam int LINK_GAP = 0;
+  localparam int LINK_BEHIND = 1;
+
+  // A descriptor that waited in the pick is taken to have left it within this many cycles of
+  // the event on which the model placed it
+  localparam int GONE_CYCLES = 16;
+
   typedef logic [0:3][15:0] frame_t;
 
   // CRC-16/X-25 over a byte string, first byte first
@@ -141,6 +161,23 @@
     logic [31:0] discarded;
     int delivered_count;
 
+    // Follower check
+    // The bench keeps now at its edge count and gives each descriptor its link. A pick whose
+    // cycle follows from the links is given that cycle, and a follower checked against its
+    // predecessor is placed by the hold rule when every term is known, else by the exact window.
+    longint now;
+    longint lags_changed;
+    bit lags_stale;
+    longint mask_written [GROUPS];
+    int arriving;
+    int recent_charges [$];
+    int port_peak [2];
+    int followers_checked;
+    int followers_held;
+    int followers_unknown;
+    int follower_detours;
+    int early_masks;
+
     function new();
       reset_core();
     endfunction
@@ -184,6 +221,25 @@
       waiting.delete();
       accepted = 0;
       discarded = 0;
+      lags_changed = -1_000_000;
+      lags_stale = 0;
+      foreach (mask_written[g])
+        mask_written[g] = -1_000_000;
+      arriving = -1;
+      recent_charges.delete();
+      port_peak = '{0, 0};
+    endfunction
+
+    // Step the model's clock, and note a line that may drain lags behind the model's back
+    function void set_time(input longint cycle);
+      now = cycle;
+      if (line_rate != 0)
+        for (int c = 0; c < SLOTS; c++)
+          if (unsent[c] != 0) begin
+            lags_stale = 1;
+            lags_changed = cycle;
+            break;
+          end
     endfunction
 
     // Register write, returns the response status
@@ -219,6 +275,7 @@
       end
       if (address >= REG_GROUP_MASK && address < REG_GROUP_MASK + 64) begin
         group_mask[index] = port_channels == 32 ? data : data & ((32'd1 << port_channels) - 1);
+        mask_written[index] = now;
         return STATUS_DONE;
       end
       if (address >= REG_FLOW_A && address < REG_FLOW_A + 16'h0400) begin
@@ -349,7 +406,8 @@
     endfunction
 
     // Descriptor acceptance: sequence_number number in acceptance order
-    function int accept(input logic [9:0] flow, input logic [13:0] length, input logic [23:0] handle);
+    function int accept(input logic [9:0] flow, input logic [13:0] length, input logic [23:0] handle,
+                        input int link = LINK_UNKNOWN);
       packet_t packet;
       packet.id = packets.size();
       packet.flow = flow;
@@ -361,6 +419,14 @@
       packet.channel = -1;
       packet.delivered = 0;
       packet.lost = 0;
+      packet.accepted = now;
+      packet.link = link;
+      packet.left = -1;
+      packet.head_cycle = -1;
+      packet.mask_cycle = -1;
+      packet.pick_cycle = -1;
+      packet.eligible_known = 0;
+      packet.eligible_set = 0;
       flow_b[flow][15:0] = flow_b[flow][15:0] + 16'd1;
       accepted = accepted + 1;
       if (packet.discard)
@@ -372,13 +438,18 @@
 
     // Window mask of one channel for a packet of a flow
     function bit window_masked(input int channel, input logic [9:0] flow, input int length);
+      return masked_at(window[flow], flow, length, lag[channel]);
+    endfunction
+
+    function bit masked_at(input logic [31:0] horizon, input logic [9:0] flow, input int length,
+                           input int lag_value);
       logic signed [31:0] ahead;
       longint limit;
-      ahead = window[flow] - channel_time;
+      ahead = horizon - channel_time;
       if (ahead > (1 <<< 19))
         return 0;
       limit = longint'(ahead) - longint'(flow_b[flow][31:16]) - longint'(length);
-      return longint'(lag[channel]) < limit;
+      return longint'(lag_value) < limit;
     endfunction
 
     function bit eligible(input int channel, input packet_t packet, input bit use_window);
@@ -409,6 +480,9 @@
       logic [9:0] flow;
       logic [3:0] slot;
       flow = packets[id].flow;
+      packets[id].horizon_before = window[flow];
+      packets[id].lag_before = lag[channel];
+      packets[id].left = now;
       arrival = channel_time + lag[channel] + packets[id].length;
       ahead = window[flow] - channel_time;
       if (ahead > (1 <<< 19) || $signed(arrival - window[flow]) > 0)
@@ -419,6 +493,12 @@
       lag[channel] = lag[channel] + packets[id].length;
       if (lag[channel] > LAG_MAX)
         lag[channel] = LAG_MAX;
+      packets[id].lag_after = lag[channel];
+      if (lag[channel] > port_peak[channel / 32])
+        port_peak[channel / 32] = lag[channel];
+      recent_charges.push_back(id);
+      if (recent_charges.size() > 16)
+        void'(recent_charges.pop_front());
       slot = enqueued[channel];
       queue_entry[channel][slot] = {packets[id].handle, packets[id].length, packets[id].sequence_number,
                                     packets[id].flow};
@@ -448,6 +528,9 @@
       amount = bytes < unsent[channel] ? bytes : unsent[channel];
       unsent[channel] = unsent[channel] - amount;
       lag[channel] = lag[channel] - amount;
+      lags_stale = 0;
+      lags_changed = now;
+      recent_charges.delete();
     endfunction
 
     function void credit_return(input int channel, input int count);
@@ -469,11 +552,24 @@
         int id;
         int channel;
         id = waiting[0];
-        if (packets[id].discard || packets[id].lost) begin
+        if (packets[id].lost) begin
+          void'(waiting.pop_front());
+          continue;
+        end
+        if (packets[id].discard) begin
+          longint mask_cycle;
+          packets[id].left = now;
+          if (id == arriving) begin
+            void'(arrival_cycle(id, mask_cycle));
+            if (mask_cycle >= 0) begin
+              packets[id].mask_cycle = mask_cycle;
+              packets[id].pick_cycle = mask_cycle + 1;
+            end
+          end
           void'(waiting.pop_front());
           continue;
         end
-        channel = pick(packets[id], use_window);
+        channel = choose(id, use_window);
         if (channel < 0)
           break;
         place(id, channel);
@@ -481,6 +577,243 @@
       end
     endfunction
 
+    // Take a descriptor at acceptance and place it if it can go at once
+    function void arrive(input int id, input bit use_window);
+      arriving = waiting.size() == 0 ? id : -1;
+      waiting.push_back(id);
+      settle(use_window);
+      arriving = -1;
+    endfunction
+
+    localparam int CHECK_NONE = 0;
+    localparam int CHECK_MADE = 1;
+    localparam int CHECK_UNKNOWN = 2;
+
+    function int walk_cycles();
+      return 33 * (port_channels + 1);
+    endfunction
+
+    // The group bound equals the largest lag of the group once the walk has measured it with
+    // every lag unchanged by the line since
+    function bit bound_exact(input logic [5:0] group, input longint cycle);
+      return !lags_stale && mask_written[group] + walk_cycles() <= cycle
+             && lags_changed + walk_cycles() <= cycle;
+    endfunction
+
+    // The predecessor left the model long enough before a descriptor taken at edge accepted
+    function bit gone_before(input int previous, input longint accepted);
+      return previous < 0 || packets[previous].lost
+             || (packets[previous].left >= 0 && packets[previous].left + GONE_CYCLES <= accepted);
+    endfunction
+
+    // Cycle of a descriptor's mask, and whether it is checked against its predecessor
+    // The descriptor reaches the mask stage one cycle after a predecessor right ahead of it
+    // leaves that stage, or two cycles after its acceptance when the stages behind the mask
+    // stage move freely. It forms its mask there once the predecessor has left the pick
+    // stage, and it is checked when it forms its mask in the predecessor's pick cycle.
+    function int arrival_cycle(input int id, output longint mask_cycle);
+      int previous;
+      bit same;
+      longint head;
+      previous = id - 1;
+      mask_cycle = -1;
+      packets[id].head_cycle = -1;
+      same = previous >= 0 && !packets[previous].lost && !packets[previous].discard
+             && packets[previous].flow == packets[id].flow;
+      head = -1;
+      if (packets[id].link == LINK_BEHIND && previous >= 0 && !packets[previous].lost
+          && packets[previous].mask_cycle >= 0)
+        head = packets[previous].mask_cycle + 1;
+      if (packets[id].link == LINK_GAP && gone_before(previous, packets[id].accepted)) begin
+        packets[id].head_cycle = packets[id].accepted + 2;
+        mask_cycle = packets[id].accepted + 2;
+        return CHECK_NONE;
+      end
+      if (packets[id].link == LINK_GAP && packets[previous].mask_cycle >= 0
+          && packets[previous].mask_cycle == packets[previous].head_cycle
+          && packets[previous].mask_cycle <= packets[id].accepted)
+        head = packets[id].accepted + 2;
+      if (head < 0 || packets[previous].pick_cycle < 0)
+        return same ? CHECK_UNKNOWN : CHECK_NONE;
+      packets[id].head_cycle = head;
+      if (packets[previous].pick_cycle < head) begin
+        mask_cycle = head;
+        return CHECK_NONE;
+      end
+      mask_cycle = packets[previous].pick_cycle;
+      return same ? CHECK_MADE : CHECK_NONE;
+    endfunction
+
+    // Lags of a cycle: the model's lags less the charges picked in that cycle or later
+    function bit lags_of(input longint cycle, output int lags [SLOTS]);
+      for (int c = 0; c < SLOTS; c++)
+        lags[c] = lag[c];
+      for (int i = recent_charges.size() - 1; i >= 0; i--) begin
+        int id;
+        id = recent_charges[i];
+        if (packets[id].pick_cycle >= 0 && packets[id].pick_cycle < cycle)
+          break;
+        if (packets[id].pick_cycle < 0 && packets[id].left + GONE_CYCLES <= cycle)
+          break;
+        if (packets[id].pick_cycle < 0)
+          return 0;
+        lags[packets[id].channel] = packets[id].lag_before;
+      end
+      return 1;
+    endfunction
+
+    // Registered eligible set: group, enable and window, without credit or room
+    function logic [63:0] mask_set(input packet_t packet, input logic [31:0] horizon, input int lags [SLOTS]);
+      logic [63:0] set;
+      for (int c = 0; c < SLOTS; c++)
+        set[c] = in_group(c, packet.group) && ch_enable[c]
+                 && !masked_at(horizon, packet.flow, packet.length, lags[c]);
+      return set;
+    endfunction
+
+    // Shallowest channel of a set with credit and room, lowest index on a tie; -1 when none
+    function int pick_from(input logic [63:0] set);
+      int best;
+      best = -1;
+      for (int c = 0; c < SLOTS; c++)
+        if (set[c] && credit[c] != 0 && depth[c] < QUEUE_DEPTH)
+          if (best < 0 || depth[c] < depth[best])
+            best = c;
+      return best;
+    endfunction
+
+    // Marks and hold of a follower checked against its predecessor, by the hold rule
+    // A channel is marked when its lag lies below U + L1 - W, where U is the bound sampled in
+    // the predecessor's mask cycle (the group's largest lag without the charges of the last two
+    // edges) or the new lag of a channel charged on one of those edges that the predecessor's
+    // eligible set holds. The follower is held when some channel is marked and no unmarked one
+    // lies below the sampled bound. When the bound is not known, the largest lag that the port
+    // has held stands in for U, and a follower that no channel can mark even then is known to
+    // go unmarked. Returns 0 when a term is not known.
+    function bit follower_terms(input int id, output logic [63:0] marked, output bit held);
+      int predecessor;
+      longint check_cycle;
+      logic [5:0] group;
+      int lags_now [SLOTS];
+      int lags_bound [SLOTS];
+      longint bound;
+      longint upper;
+      longint reach;
+      bit open;
+      bit known;
+      predecessor = id - 1;
+      check_cycle = packets[predecessor].pick_cycle;
+      group = packets[predecessor].group;
+      marked = 0;
+      held = 0;
+      if (lags_stale || !lags_of(check_cycle, lags_now))
+        return 0;
+      known = bound_exact(group, check_cycle - 1) && lags_of(check_cycle - 2, lags_bound);
+
+      // Bound and charge terms
+      bound = 0;
+      if (known)
+        for (int c = 0; c < SLOTS; c++)
+          if (in_group(c, group) && lags_bound[c] > bound)
+            bound = lags_bound[c];
+      upper = bound;
+      foreach (recent_charges[i]) begin
+        int j;
+        j = recent_charges[i];
+        if (known && (packets[j].pick_cycle == check_cycle - 1 || packets[j].pick_cycle == check_cycle - 2)
+            && packets[j].channel / 32 == group[5]) begin
+          if (!packets[predecessor].eligible_known)
+            known = 0;
+          else if (packets[predecessor].eligible_set[packets[j].channel] && packets[j].lag_after > upper)
+            upper = packets[j].lag_after;
+        end
+      end
+      if (!known)
+        upper = port_peak[group[5]];
+
+      // Mark the channels and look for an unmarked one below the bound
+      // The compare with the bound takes the upper 12 bits of both lags, so a channel in the
+      // bound's own step of 256 bytes is not below it.
+      reach = longint'(packets[predecessor].length) - longint'(flow_b[packets[predecessor].flow][31:16]);
+      open = 0;
+      for (int c = 0; c < SLOTS; c++)
+        if (in_group(c, group) && ch_enable[c]) begin
+          marked[c] = longint'(lags_now[c]) < upper + reach;
+          if (!marked[c] && (lags_now[c] >>> 8) < (bound >>> 8))
+            open = 1;
+        end
+      if (!known)
+        return marked == 0;
+      held = marked != 0 && !open;
+      return 1;
+    endfunction
+
+    // Choose the channel of the head of the waiting list; -1 when it must wait
+    function int choose(input int id, input bit use_window);
+      int check;
+      int exact;
+      int channel;
+      int predecessor;
+      longint mask_cycle;
+      logic [63:0] marked;
+      logic [63:0] set;
+      int lags [SLOTS];
+      bit held;
+      predecessor = id - 1;
+      exact = pick(packets[id], use_window);
+      if (id != arriving || !use_window)
+        return exact;
+      check = arrival_cycle(id, mask_cycle);
+      packets[id].mask_cycle = mask_cycle;
+
+      // Follower beside its predecessor's pick
+      if (check == CHECK_MADE) begin
+        followers_checked++;
+        if (!follower_terms(id, marked, held)) begin
+          followers_unknown++;
+          return exact;
+        end
+        if (held) begin
+          followers_held++;
+          if (exact >= 0) begin
+            packets[id].pick_cycle = mask_cycle + 2;
+            packets[id].eligible_set = mask_set(packets[id], window[packets[id].flow], lag);
+            packets[id].eligible_known = 1;
+          end
+          return exact;
+        end
+        void'(lags_of(mask_cycle, lags));
+        set = mask_set(packets[id], packets[predecessor].horizon_before, lags) & ~marked;
+        channel = pick_from(set);
+        if (channel < 0)
+          return exact;
+        if (channel != exact)
+          follower_detours++;
+        packets[id].pick_cycle = mask_cycle + 1;
+        packets[id].eligible_set = set;
+        packets[id].eligible_known = 1;
+        return channel;
+      end
+      if (check == CHECK_UNKNOWN) begin
+        followers_unknown++;
+        return exact;
+      end
+
+      // Descriptor with no check, masked with the lags of its mask cycle
+      if (mask_cycle < 0 || !lags_of(mask_cycle, lags))
+        return exact;
+      set = mask_set(packets[id], window[packets[id].flow], lags);
+      channel = pick_from(set);
+      if (channel < 0)
+        return exact;
+      if (channel != exact)
+        early_masks++;
+      packets[id].pick_cycle = mask_cycle + 1;
+      packets[id].eligible_set = set;
+      packets[id].eligible_known = 1;
+      return channel;
+    endfunction
+
     function bit group_ready(input int group);
       if (!enable)
         return 0;
--- a/tb/dbd_tb.sv
+++ b/tb/dbd_tb.sv
@@ -232,6 +232,14 @@
   int last_accept_id = -1;
   longint accept_cycle_of [int];
 
+  // Pipeline link of each acceptance to the one before, for the model's follower check
+  // A descriptor that the queue manager offered at every edge since the last acceptance enters
+  // right behind it. A register access that can take a pipeline slot or change the configuration
+  // leaves the link unknown while it waits for its response.
+  bit offered_since_accept = 0;
+  bit pipeline_access = 0;
+  longint pipeline_access_cycle = -1_000_000;
+
   // Credit return timed from an acceptance
   typedef struct {
     int channel;
@@ -283,6 +291,8 @@
       accept_descriptor(desc_flow, desc_length, desc_handle);
       qm_busy = 0;
       qm_gap_left = qm_current.gap;
+    end else if (desc_valid !== 1'b1 || desc_ready !== 1'b0) begin
+      offered_since_accept = 0;
     end
     if (desc_valid)
       valid_cycles++;
@@ -330,9 +340,14 @@
   function automatic void accept_descriptor(input logic [9:0] flow, input logic [13:0] length,
                                             input logic [23:0] handle);
     int id;
+    int link;
     if (model.handle_to_id.exists(handle))
       mismatch($sformatf("bench reused handle %h", handle));
-    id = model.accept(flow, length, handle);
+    link = (cycle == last_accept_cycle + 1 || offered_since_accept) ? LINK_BEHIND : LINK_GAP;
+    if (pipeline_access_cycle == cycle || (link == LINK_BEHIND && pipeline_access_cycle >= last_accept_cycle))
+      link = LINK_UNKNOWN;
+    offered_since_accept = 1;
+    id = model.accept(flow, length, handle, link);
     last_accept_id = id;
     last_accept_cycle = cycle;
     accept_cycle_of[id] = cycle;
@@ -342,10 +357,8 @@
       timed_credit_due = cycle + timed_credit_edges - 1;
       timed_credit_trigger = -1;
     end
-    if (exact_mode) begin
-      model.waiting.push_back(id);
-      model.settle(use_window);
-    end
+    if (exact_mode)
+      model.arrive(id, use_window);
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -647,6 +660,10 @@
   always @(posedge core_clk) begin
     cycle++;
     core_edge_time = $realtime;
+    if (model != null)
+      model.set_time(cycle);
+    if (pipeline_access)
+      pipeline_access_cycle = cycle;
     if (watch_group >= 0 && watch_cycle < 0 && desc_group_ready[watch_group] !== watch_level)
       watch_cycle = cycle;
     if (draining && cycle % 50 == 0)
@@ -907,7 +924,9 @@
       write_applied = 0;
       write_in_flight_address = job.address;
       write_in_flight_data = job.data;
+      pipeline_access = job.write || (job.address >= REG_FLOW_B && job.address < REG_QUEUE + 16'h0800);
       ring_access(job.write, job.address, job.data, rdata, status, ok);
+      pipeline_access = 0;
       write_in_flight = 0;
       if (!ok && job.write)
         model.rw_unknown[job.address] = 1;
@@ -3291,6 +3310,28 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // resets: reset_core, reset_ring and reset_both in one run
+
+  // Start the next part from both resets, with the model cleared, because the power-on of
+  // each part does not clear what the part before it left in the model
+  task automatic next_reset_part(input string name);
+    if (ring_tx.size() != 0 || model.outstanding_packets() != 0)
+      mismatch($sformatf("%0d ring words and %0d descriptors still pending before %s", ring_tx.size(),
+                         model.outstanding_packets(), name));
+    note($sformatf("part %s", name));
+    both_resets(RESET_NS);
+  endtask
+
+  task automatic run_resets();
+    note("part reset_core");
+    run_reset_core();
+    next_reset_part("reset_ring");
+    run_reset_ring();
+    next_reset_part("reset_both");
+    run_reset_both();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // requests: outstanding requests, counter limit, back-pressure
 
   // Writes to CTRL, channel pages, group masks and flow memory, then every rw register read back
@@ -3740,6 +3781,8 @@
     int last;
     int decided;
     int late;
+    int held_by_rule;
+    int unknown_before;
     group = 32 * port + 10;
     flow = 40 + 512 * port;
     note($sformatf("RF port %0d: backlogs spread over %0d bytes, window %0d, lengths %0d %0d %0d %0d", port,
@@ -3779,12 +3822,15 @@
 
     // Send the burst back to back
     first = model.packets.size();
+    held_by_rule = model.followers_held;
+    unknown_before = model.followers_unknown;
     repeat (8)
       foreach (pattern[i])
         send(flow, pattern[i]);
     wait_sent();
     last = model.packets.size() - 1;
     reg_get(REG_HELD, held_after);
+    held_by_rule = model.followers_held - held_by_rule;
 
     // Check the rate of one descriptor per cycle
     late = 0;
@@ -3793,10 +3839,19 @@
         late++;
     note($sformatf("%0d descriptors taken in %0d cycles, HELD advanced by %0d", last - first + 1,
                    accept_cycle_of[last] - accept_cycle_of[first] + 1, held_after - held_before));
+    $display("FIGURE burst_cycles_port%0d %0d", port, accept_cycle_of[last] - accept_cycle_of[first] + 1);
     if (late > 0)
       mismatch($sformatf("same-flow burst on RF port %0d took %0d cycles for %0d descriptors (%0d gaps)", port,
                          accept_cycle_of[last] - accept_cycle_of[first] + 1, last - first + 1, late));
 
+    // Check the holds against the hold rule, which the model follows for every follower here
+    if (model.followers_unknown != unknown_before)
+      mismatch($sformatf("burst on RF port %0d: the model could not follow %0d of its followers", port,
+                         model.followers_unknown - unknown_before));
+    else if (held_after - held_before != held_by_rule)
+      mismatch($sformatf("burst on RF port %0d: HELD advanced by %0d, the hold rule gives %0d", port,
+                         held_after - held_before, held_by_rule));
+
     // Check the window by the model's choice, then by the replay of the block's own
     reg_check(REG_WINDOW + 16'(flow));
     foreach (members[i])
@@ -3818,6 +3873,247 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // bandhold: a follower is held only when no unmarked channel lies below the bound
+
+  // Edges from a charge until the bench sees the group status that it changes
+  localparam int STATUS_AFTER_CHARGE = 2;
+
+  function automatic string number_list(input int values [$]);
+    string text;
+    text = "";
+    foreach (values[i]) begin
+      if (i > 0)
+        text = {text, " "};
+      text = {text, $sformatf("%0d", values[i])};
+    end
+    return text;
+  endfunction
+
+  // Shallowest member of a set with credit and room, lowest index on a tie; -1 when none
+  function automatic int band_pick(input int depths [$], input int credits [$], input bit allowed [$]);
+    int best;
+    best = -1;
+    foreach (depths[i])
+      if (allowed[i] && credits[i] > 0 && depths[i] < 16 && (best < 0 || depths[i] < depths[best]))
+        best = i;
+    return best;
+  endfunction
+
+  // One same-flow pair P and F against the hold rule
+  // The pair goes back to back into a group whose backlogs the lift flows have set. The walk has
+  // measured the group and nothing is charged in the two cycles before P's pick, so U and the
+  // sampled bound are both the group's largest backlog. The expectations come from the rule
+  // applied to the state read from the block: F is marked off every channel whose backlog lies
+  // below U + L1 - W, and it is held when no unmarked channel lies below the bound in the upper
+  // 12 bits. A held follower picks by the exact window and is charged one edge later. The
+  // follower's channel is alone in a status group and has a credit of 8 when F picks it, so the
+  // status shows the edge of F's charge.
+  task automatic band_case(input string name, input int port, input int group, input int first_index,
+                           input int lifts [$], input int credits [$], input int window, input int first_length,
+                           input int follower_length, input bit expect_held);
+    int flow;
+    int channels [$];
+    int lags [$];
+    int depths [$];
+    int credit_left [$];
+    bit allowed [$];
+    bit marked [$];
+    logic [31:0] mask;
+    logic [31:0] value;
+    logic [31:0] time_value;
+    logic [31:0] held_before;
+    logic [31:0] held_after;
+    longint upper;
+    longint reach;
+    longint arrival;
+    longint horizon;
+    int predecessor;
+    int follower;
+    int exact_choice;
+    int unheld_choice;
+    int plain_choice;
+    int watch;
+    int first;
+    int held_by_model;
+    int unknown_before;
+    int marked_channels [$];
+    string verdict;
+    bit open;
+    bit open_full;
+    bit open_inverted;
+    bit held;
+    flow = 64 + 512 * port + group % 32;
+    note($sformatf("%s on RF port %0d: backlogs %s, window %0d, lengths %0d and %0d", name, port,
+                   number_list(lifts), window, first_length, follower_length));
+
+    // Configure the group, one single-channel group per member and the flows
+    mask = 0;
+    foreach (lifts[i]) begin
+      channels.push_back(channel(port, first_index + i));
+      setup_channel(channels[i], credits[i], 65535, 4000, 1);
+      write_async(REG_GROUP_MASK + 16'(group + 1 + i), 32'd1 << (first_index + i));
+      setup_flow(flow + 1 + i, group + 1 + i, 16'hFFFF, $urandom);
+      mask[first_index + i] = 1;
+    end
+    write_async(REG_GROUP_MASK + 16'(group), mask);
+    setup_flow(flow, group, window, $urandom);
+    write_async(REG_WINDOW + 16'(flow), model.channel_time);
+    sync();
+
+    // Set the backlogs, then let the walk measure the rewritten groups
+    foreach (lifts[i])
+      if (lifts[i] > 0)
+        send(flow + 1 + i, lifts[i]);
+    wait_sent();
+    repeat (640) @(posedge core_clk);
+
+    // Take the starting state from the block
+    reg_get(REG_CHANNEL_TIME, time_value);
+    foreach (channels[i]) begin
+      reg_get(REG_CH_BACKLOG + 16'(channels[i]), value);
+      lags.push_back(value);
+      reg_get(REG_CH_DEPTH + 16'(channels[i]), value);
+      depths.push_back(value);
+      reg_get(REG_CH_CREDIT + 16'(channels[i]), value);
+      credit_left.push_back(value);
+      allowed.push_back(1);
+    end
+    reg_get(REG_HELD, held_before);
+
+    // Apply the rule: P's pick, the marks and the test below the bound
+    predecessor = band_pick(depths, credit_left, allowed);
+    if (predecessor < 0) begin
+      mismatch($sformatf("%s: no member has credit and room for P", name));
+      return;
+    end
+    upper = 0;
+    foreach (lags[i])
+      if (lags[i] > upper)
+        upper = lags[i];
+    reach = first_length - window;
+    open = 0;
+    open_full = 0;
+    open_inverted = 0;
+    foreach (lags[i]) begin
+      marked.push_back(lags[i] < upper + reach);
+      if (!marked[i] && lags[i] / 256 < upper / 256)
+        open = 1;
+      if (!marked[i] && lags[i] < upper)
+        open_full = 1;
+      if (!marked[i] && lags[i] / 256 >= upper / 256)
+        open_inverted = 1;
+    end
+    held = marked.or() && !open;
+    arrival = lags[predecessor] + first_length;
+    lags[predecessor] += first_length;
+    depths[predecessor]++;
+    credit_left[predecessor]--;
+
+    // Find F's channel with and without the hold, and with the marks kept
+    // F forms its mask before P's arrival is known, and the flow's horizon then equals the
+    // channel time, so its own window masks no channel.
+    foreach (lags[i])
+      allowed[i] = lags[i] + follower_length >= arrival - window;
+    exact_choice = band_pick(depths, credit_left, allowed);
+    foreach (lags[i])
+      allowed[i] = !marked[i];
+    unheld_choice = band_pick(depths, credit_left, allowed);
+    foreach (lags[i])
+      allowed[i] = 1;
+    plain_choice = band_pick(depths, credit_left, allowed);
+    follower = held ? exact_choice : unheld_choice;
+    foreach (marked[i])
+      if (marked[i])
+        marked_channels.push_back(channels[i]);
+    verdict = "not held";
+    if (held)
+      verdict = "held";
+    note($sformatf("%s: U %0d, marks below %0d, bound step at %0d, channels %s marked, %s, P on channel %0d, F on %0d",
+                   name, upper, upper + reach, upper / 256 * 256, number_list(marked_channels), verdict,
+                   channels[predecessor], follower >= 0 ? channels[follower] : -1));
+
+    // Make sure that the case separates the rule from its parts
+    // A held case must also change its verdict when the bound test takes every bit or is
+    // inverted, and a case that is not held must move F when the marks are kept.
+    if (held != expect_held || !marked.or() || follower < 0 || exact_choice == unheld_choice
+        || (held && (!open_full || !open_inverted)) || (!held && plain_choice == unheld_choice)
+        || credit_left[follower] != 8) begin
+      mismatch($sformatf("%s: the backlogs give held %0d, choices %0d (exact) %0d (unmarked) %0d (marks kept), %s",
+                         name, held, exact_choice, unheld_choice, plain_choice, "so the case tests nothing"));
+      return;
+    end
+    horizon = arrival;
+    if (lags[follower] + follower_length > horizon)
+      horizon = lags[follower] + follower_length;
+
+    // Send the pair back to back while watching the follower's channel
+    repeat (20) @(posedge ring_clk);
+    watch = group + 1 + follower;
+    watch_level = desc_group_ready[watch];
+    watch_cycle = -1;
+    watch_group = watch;
+    first = model.packets.size();
+    held_by_model = model.followers_held;
+    unknown_before = model.followers_unknown;
+    send(flow, first_length);
+    send(flow, follower_length);
+    wait_sent();
+    while (watch_cycle < 0 && cycle - accept_cycle_of[first] < 200)
+      @(posedge core_clk);
+    watch_group = -1;
+
+    // Check the acceptance, the charge edge and HELD
+    check_spacing(name, first, '{1});
+    if (watch_level !== 1'b1 || watch_cycle < 0)
+      mismatch($sformatf("%s: status of channel %0d never fell after F", name, channels[follower]));
+    else if (watch_cycle - accept_cycle_of[first + 1] != CHARGE_AFTER_ACCEPT + held + STATUS_AFTER_CHARGE)
+      mismatch($sformatf("%s: F charged %0d edges after its acceptance, expected %0d", name,
+                         watch_cycle - accept_cycle_of[first + 1] - STATUS_AFTER_CHARGE, CHARGE_AFTER_ACCEPT + held));
+    reg_get(REG_HELD, held_after);
+    check_held(name, held_before, held_after, held);
+    if (model.followers_unknown != unknown_before || model.followers_held - held_by_model != held)
+      mismatch($sformatf("%s: the model held %0d followers and could not follow %0d, the rule holds %0d", name,
+                         model.followers_held - held_by_model, model.followers_unknown - unknown_before, held));
+
+    // Check the window record and the backlogs, by the rule and by the model
+    reg_expect(REG_WINDOW + 16'(flow), time_value + 32'(horizon), $sformatf("%s: horizon", name));
+    reg_expect(REG_CH_BACKLOG + 16'(channels[predecessor]),
+               lags[predecessor] + (follower == predecessor ? follower_length : 0),
+               $sformatf("%s: backlog of channel %0d", name, channels[predecessor]));
+    if (follower != predecessor)
+      reg_expect(REG_CH_BACKLOG + 16'(channels[follower]), lags[follower] + follower_length,
+                 $sformatf("%s: backlog of channel %0d", name, channels[follower]));
+    reg_check(REG_WINDOW + 16'(flow));
+    foreach (channels[i])
+      check_channel(channels[i]);
+
+    // Serve everything and check the pair's channels
+    drain();
+    for (int k = 0; k < 2; k++) begin
+      int expected;
+      expected = channels[k == 0 ? predecessor : follower];
+      if (!served_channel_of.exists(first + k))
+        mismatch($sformatf("%s: %s was never served", name, k == 0 ? "P" : "F"));
+      else if (served_channel_of[first + k] != expected)
+        mismatch($sformatf("%s: %s served on channel %0d, the rule gives %0d", name, k == 0 ? "P" : "F",
+                           served_channel_of[first + k], expected));
+    end
+  endtask
+
+  task automatic run_bandhold();
+    bring_up();
+    freeze_time(32'h0003_0000);
+    reg_write(REG_CTRL, 1);
+    for (int port = 1; port >= 0; port--) begin
+      band_case("no unmarked channel below the bound", port, 32 * port + 20, 8, '{0, 2000, 2900, 3000},
+                '{9, 60, 60, 60}, 200, 64, 1500, 1);
+      band_case("unmarked channel below the bound", port, 32 * port + 25, 12, '{0, 2000, 2600, 3000},
+                '{60, 60, 9, 60}, 1000, 400, 300, 0);
+    end
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // scrub: progress of the window scrub under full load
 
   // The pass bound allows this many cycles for each access of a record
@@ -4048,6 +4344,14 @@
 
   initial begin
     wait (test_started);
+    if (test_name == "resets") begin
+      run_resets();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
     if (test_name == "requests") begin
       run_requests();
       test_finished = 1;
@@ -4064,6 +4368,14 @@
 
   initial begin
     wait (test_started);
+    if (test_name == "bandhold") begin
+      run_bandhold();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
     if (test_name == "scrub") begin
       run_scrub();
       test_finished = 1;
@@ -4090,7 +4402,8 @@
     void'($urandom(seed));
     $display("dbd_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
     if (!(test_name inside {"workload", "sameflow", "fullqueue", "masked", "skew", "overload", "wrap", "ring",
-                            "reset_core", "reset_ring", "reset_both", "requests", "burst", "scrub"}))
+                            "reset_core", "reset_ring", "reset_both", "resets", "requests", "burst",
+                            "scrub", "bandhold"}))
       mismatch($sformatf("unknown test %s", test_name));
     else begin
       test_started = 1;
@@ -4098,6 +4411,10 @@
     end
     $display("dbd_tb: %s done at %0t ns, %0d core cycles, %0d headers, %0d mismatches", test_name, $realtime,
              cycle, headers_seen, errors);
+    $display("dbd_tb: model checked %0d followers, held %0d, placed %0d off the exact choice, %0d with terms unknown",
+             model.followers_checked, model.followers_held, model.follower_detours, model.followers_unknown);
+    if (model.early_masks > 0)
+      $display("dbd_tb: model placed %0d descriptors by a mask formed before the previous charge", model.early_masks);
     if (errors == 0)
       $display("BENCH PASS");
     else begin
