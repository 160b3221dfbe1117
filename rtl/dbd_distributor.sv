// Channel distributor of one RF port

module dbd_distributor #(
  parameter int CHANNELS = 64,
  parameter int PORT = 0,
  parameter int PORT_CHANNELS = CHANNELS / 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cfg_enable,
  input  logic              sweep_done,
  input  logic [63:0]       cfg_ch_enable,
  input  logic [64*32-1:0]  cfg_group_mask,
  input  logic              group_mask_write,
  input  logic [5:0]        group_mask_write_group,
  input  logic              credit_load,
  input  logic [5:0]        credit_load_channel,
  input  logic [7:0]        credit_load_value,

  input  logic              credit_valid,
  input  logic [5:0]        credit_channel,
  input  logic [3:0]        credit_count,

  input  logic              deq_valid,
  input  logic [5:0]        deq_channel,
  input  logic [13:0]       deq_length,
  input  logic              time_tick,
  input  logic [11:0]       service_allowance,

  input  logic              mask_valid,
  input  logic              mask_from_candidate,
  input  logic              mask_load,
  input  logic [5:0]        mask_group,
  input  logic [13:0]       mask_length,
  input  logic [16:0]       mask_offset,
  input  logic              horizon_enable,
  input  logic [20:0]       horizon_limit,
  input  logic [5:0]        horizon_channel,
  input  logic              forward_hit,
  input  logic [31:0]       forward_gap,
  input  logic [1:0]        charged_valid,
  input  logic [1:0][19:0]  charged_lag,
  input  logic              hold_check,

  input  logic              candidate_valid,
  input  logic [9:0]        candidate_flow,
  input  logic [13:0]       candidate_length,
  input  logic [23:0]       candidate_handle,
  input  logic [15:0]       candidate_sequence,
  input  logic [5:0]        candidate_group,
  input  logic              candidate_flow_enabled,
  input  logic              candidate_recheck,

  output logic              charge,
  output logic              discard,
  output logic              hold_request,

  output logic              pick_valid,
  output logic [5:0]        pick_channel,
  output logic [9:0]        pick_flow,
  output logic [13:0]       pick_length,
  output logic [19:0]       pick_lag_before,

  output logic              enq_valid,
  output logic [5:0]        enq_channel,
  output logic [63:0]       enq_entry,

  output logic [31:0]       group_ready,
  output logic [32*5-1:0]   ch_depth,
  output logic [32*20-1:0]  ch_backlog,
  output logic [32*8-1:0]   ch_credit,

  output logic              discard_event,
  output logic              stall_event
);

  localparam logic PORT_BIT = PORT[0];
  localparam logic [5:0] WALK_END = 6'(PORT_CHANNELS);

  function automatic logic [31:0] lowest_one32(input logic [31:0] value);
    logic [31:0] below;
    below = value << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    below = below | (below << 16);
    return value & ~below;
  endfunction

  function automatic logic [15:0] lowest_one16(input logic [15:0] value);
    logic [15:0] below;
    below = value << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    return value & ~below;
  endfunction

  // Clamp a window distance to 0 and 2^20, as the skew tracker does
  function automatic logic [20:0] clamp_limit(input logic [31:0] relative, input logic [31:0] distance);
    if (relative[31] || distance[31]) begin
      return 21'd0;
    end
    if (|distance[30:20]) begin
      return 21'h100000;
    end
    return {1'b0, distance[19:0]};
  endfunction

  function automatic logic [4:0] encode32(input logic [31:0] one_hot);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (one_hot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  // Subtract one with a prefix OR, because synthesis otherwise builds a
  // 20-stage borrow chain. Bits up to the lowest one flip.
  function automatic logic [19:0] decrement20(input logic [19:0] value);
    logic [19:0] below;
    below = value << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    below = below | (below << 16);
    return value ^ ~below;
  endfunction

  // Add and compare with prefix trees, because synthesis otherwise builds
  // ripple chains on the follower check, which it judges to have slack.
  function automatic logic [21:0] add22(input logic [21:0] a, input logic [21:0] b);
    logic [21:0] generate_bits;
    logic [21:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a | b;
    for (int d = 1; d < 22; d = d * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << d));
      propagate_bits = propagate_bits & (propagate_bits << d);
    end
    return a ^ b ^ (generate_bits << 1);
  endfunction

  function automatic logic below21(input logic [20:0] a, input logic [20:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less = {11'd0, ~a & b};
    equal = {11'h7FF, ~(a ^ b)};
    for (int d = 1; d < 32; d = d * 2) begin
      for (int i = 0; i < 32; i = i + 2 * d) begin
        less[i] = less[i + d] || (equal[i + d] && less[i]);
        equal[i] = equal[i + d] && equal[i];
      end
    end
    return less[0];
  endfunction

  function automatic logic [19:0] saturate20(input logic [20:0] value);
    return value[20] ? 20'hFFFFF : value[19:0];
  endfunction

  logic [31:0]        exists;
  logic [31:0]        channel_enable;
  logic [31:0][31:0]  group_row;

  logic [31:0][4:0]   depth;
  logic [31:0][15:0]  level;
  logic [31:0][7:0]   credit;
  logic [31:0]        credit_ok;
  logic [31:0][19:0]  lag;

  logic               credit_in_valid;
  logic [4:0]         credit_in_index;
  logic [3:0]         credit_in_count;

  logic               mask_port;
  logic [31:0]        mask_row;
  logic [31:0]        window_masked;
  logic [31:0]        stored_exempt;
  logic [31:0]        forward_exempt;
  logic [19:0]        forward_lag;
  logic [31:0]        forward_relative;
  logic [31:0]        forward_distance;
  logic               forward_expired;
  logic               forward_enable;
  logic [20:0]        forward_limit;
  logic               stored_enable;
  logic [31:0]        eligible_next;
  logic [31:0]        eligible;
  logic [19:0]        bound_seen;
  logic signed [17:0] follower_gap;
  logic [31:0]        candidate_row;
  logic               picked_hit;
  logic               previous_hit;
  logic [21:0]        limit_bound;
  logic [21:0]        limit_picked;
  logic [21:0]        limit_previous;
  logic [31:0]        held;

  logic               candidate_port;
  logic [31:0]        live;
  logic [15:0]        level_any;
  logic [15:0]        level_first;
  logic [15:0][31:0]  level_lowest;
  logic [31:0]        pick_next;
  logic [31:0]        take;
  logic [19:0]        lag_picked;
  logic [31:0][19:0]  lag_raised;
  logic [19:0]        raise_picked;
  logic               found;

  logic               pick_clk;
  logic [31:0]        pick_one_hot;
  logic [23:0]        pick_handle;
  logic [15:0]        pick_sequence;

  logic [19:0]        raise_value;
  logic [19:0]        pick_raise;
  logic               previous_valid;
  logic [31:0]        previous_one_hot;
  logic [19:0]        previous_raise;
  logic [31:0]        raise;
  logic [31:0][19:0]  bound;
  logic [31:0][19:0]  bound_next;
  logic [4:0]         walk_group;
  logic [5:0]         walk_channel;
  logic [19:0]        walk_max;
  logic [19:0]        walk_sample;
  logic               walk_abort;
  logic [19:0]        walk_step;
  logic [19:0]        walk_raise;
  logic [19:0]        walk_next;
  logic               walk_last;
  logic               walk_cleared;
  logic [19:0]        port_bound;
  logic [19:0]        port_next;
  logic [19:0]        port_max;
  logic [19:0]        port_sample;
  logic [19:0]        port_step;
  logic [19:0]        port_raise;
  logic [19:0]        port_walked;

  logic [31:0]        ready_channel;

  // Slice the port's configuration
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      exists[c] = c < PORT_CHANNELS;
    end
  end

  assign channel_enable = cfg_ch_enable[PORT*32 +: 32] & exists;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_row[g] = cfg_group_mask[(PORT*32 + g)*32 +: 32] & exists;
    end
  end

  // Register credit returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in_valid <= 1'b0;
      credit_in_index <= 5'd0;
      credit_in_count <= 4'd0;
    end else begin
      credit_in_valid <= credit_valid && credit_channel[5] == PORT_BIT;
      credit_in_index <= credit_channel[4:0];
      credit_in_count <= credit_count;
    end
  end

  // Compute the eligible set
  assign mask_port = mask_valid && mask_group[5] == PORT_BIT;
  assign mask_row = group_row[mask_group[4:0]];

  // Form the forwarded limit from the charge of the last edge
  // The arrival of a same-flow descriptor charged on the last edge is the
  // gap plus its lag before the charge. An expired arrival masks nothing and
  // turns the stored horizon off too, because it is the flow's newest. Each
  // limit leaves out the channel of the packet it comes from, because a
  // packet queued behind that one leaves the line after it.
  assign forward_lag = charged_valid[1] ? charged_lag[1] : charged_lag[0];
  assign forward_relative = forward_gap + {12'd0, forward_lag};
  assign forward_distance = forward_gap - {15'd0, mask_offset} + {12'd0, forward_lag};
  assign forward_expired = $signed(forward_relative) > 32'sd524288;
  assign forward_enable = forward_hit && !forward_expired;
  assign forward_limit = clamp_limit(forward_relative, forward_distance);
  assign stored_enable = horizon_enable && !(forward_hit && forward_expired);

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      stored_exempt[c] = horizon_channel == {PORT_BIT, 5'(c)};
    end
  end

  assign forward_exempt = pick_valid ? pick_one_hot : 32'd0;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      window_masked[c] = (stored_enable && !stored_exempt[c] && {1'b0, lag[c]} < horizon_limit)
                         || (forward_enable && !forward_exempt[c] && {1'b0, lag[c]} < forward_limit);
    end
  end

  assign eligible_next = mask_port ? (mask_row & channel_enable & ~window_masked) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= 32'd0;
    end else if (mask_load) begin
      eligible <= eligible_next;
    end
  end

  // Sample the bound and window of the descriptor being masked
  // Every cycle is sampled, because a waiting or held candidate is masked
  // again in each cycle it stays, and the follower is checked only in the
  // cycle after its predecessor's last mask. The sample then misses exactly
  // the charges of the two edges since. A group whose mask is written in
  // this cycle already shows its new members, which only the port bound
  // covers. Its present value is taken, because the raise of this cycle is
  // one of the two charge terms.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_seen <= 20'd0;
      follower_gap <= 18'sd0;
    end else begin
      if (group_mask_write && group_mask_write_group == mask_group) begin
        bound_seen <= port_bound;
      end else begin
        bound_seen <= bound[mask_group[4:0]];
      end
      follower_gap <= $signed({3'd0, mask_length, 1'b0}) - $signed({1'b0, mask_offset})
                      + $signed({6'd0, service_allowance});
    end
  end

  // Keep the charge of the previous edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_one_hot <= 32'd0;
      previous_raise <= 20'd0;
    end else begin
      previous_valid <= pick_valid;
      previous_one_hot <= pick_one_hot;
      previous_raise <= pick_raise;
    end
  end

  // Check a same-flow follower against its predecessor
  // Every term comes from registers, so the compares do not wait on the
  // mask source select. The sampled bound misses the charges of the last
  // two edges, which are added by their new lag when the predecessor's
  // eligible set holds the charged channel. The gap is the predecessor's
  // length and service allowance less its window, and the follower's own
  // length is left out.
  assign candidate_row = group_row[candidate_group[4:0]] & channel_enable;
  assign picked_hit = pick_valid && |(pick_one_hot & eligible);
  assign previous_hit = previous_valid && |(previous_one_hot & eligible);
  assign limit_bound = add22({2'd0, bound_seen}, 22'(follower_gap));
  assign limit_picked = add22({2'd0, pick_raise}, 22'(follower_gap));
  assign limit_previous = add22({2'd0, previous_raise}, 22'(follower_gap));

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      held[c] = candidate_row[c]
                && ((!limit_bound[21] && below21({1'b0, lag[c]}, limit_bound[20:0]))
                    || (picked_hit && !limit_picked[21] && below21({1'b0, lag[c]}, limit_picked[20:0]))
                    || (previous_hit && !limit_previous[21] && below21({1'b0, lag[c]}, limit_previous[20:0])));
    end
  end

  // Register the hold request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_request <= 1'b0;
    end else begin
      hold_request <= hold_check && candidate_group[5] == PORT_BIT && |held;
    end
  end

  // Select the shallowest eligible channel
  // Credit and room are taken from the live flops, because the eligible set
  // was registered before the previous pick charged. A full channel sits at
  // no level, so the level terms below also stand for room.
  assign candidate_port = candidate_valid && candidate_group[5] == PORT_BIT && !candidate_recheck;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      live[c] = eligible[c] && credit_ok[c];
    end
    for (int d = 0; d < 16; d++) begin
      level_any[d] = 1'b0;
      for (int c = 0; c < 32; c++) begin
        level_any[d] = level_any[d] || (live[c] && level[c][d]);
      end
    end
  end

  // Find the lowest channel of every level beside the level search
  // The per-level choice runs in parallel with the search for the lowest
  // level, which then only selects, to shorten the select-and-charge loop.
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      logic [31:0] at_level;
      for (int c = 0; c < 32; c++) begin
        at_level[c] = live[c] && level[c][d];
      end
      level_lowest[d] = lowest_one32(at_level);
    end
  end

  assign level_first = lowest_one16(level_any);

  always_comb begin
    pick_next = 32'd0;
    for (int d = 0; d < 16; d++) begin
      pick_next = pick_next | (level_lowest[d] & {32{level_first[d]}});
    end
  end

  assign found = |level_any;
  assign charge = candidate_port && candidate_flow_enabled && found;
  assign discard = candidate_port && !candidate_flow_enabled;
  assign take = (candidate_port && candidate_flow_enabled) ? pick_next : 32'd0;

  always_comb begin
    lag_picked = 20'd0;
    raise_picked = 20'd0;
    for (int c = 0; c < 32; c++) begin
      lag_picked = lag_picked | (lag[c] & {20{pick_next[c]}});
      raise_picked = raise_picked | (lag_raised[c] & {20{pick_next[c]}});
    end
  end

  // Register the pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      discard_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      pick_valid <= charge;
      discard_event <= discard;
      stall_event <= candidate_port && candidate_flow_enabled && !found;
    end
  end

  dbd_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (charge),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_one_hot <= pick_next;
    pick_channel <= {PORT_BIT, encode32(pick_next)};
    pick_flow <= candidate_flow;
    pick_length <= candidate_length;
    pick_handle <= candidate_handle;
    pick_sequence <= candidate_sequence;
    pick_lag_before <= lag_picked;
    pick_raise <= raise_picked;
  end

  assign enq_valid = pick_valid;
  assign enq_channel = pick_valid ? pick_channel : 6'd0;
  assign enq_entry = pick_valid ? {pick_handle, pick_length, pick_sequence, pick_flow} : 64'd0;

  // Update the per-channel state
  for (genvar c = 0; c < 32; c++) begin : g_channel
    if (c < PORT_CHANNELS) begin : g_present
      logic        dequeue;
      logic        refill;
      logic        reload;
      logic        drain;
      logic        drain_lag;
      logic        grow;
      logic        shrink;
      logic [4:0]  depth_q;
      logic [15:0] level_q;
      logic [15:0] level_down;
      logic        credit_ok_q;
      logic [8:0]  credit_sum;
      logic [8:0]  credit_less;
      logic [7:0]  credit_keep;
      logic [7:0]  credit_take;
      logic [7:0]  credit_q;
      logic [19:0] lag_keep;
      logic [20:0] lag_sum;
      logic [19:0] lag_take;
      logic [19:0] lag_q;
      logic [19:0] unsent_q;
      logic [20:0] unsent_grow;
      logic [19:0] unsent_keep;

      assign dequeue = deq_valid && deq_channel == {PORT_BIT, 5'(c)};
      assign refill = credit_in_valid && credit_in_index == 5'(c) && channel_enable[c];
      assign reload = credit_load && credit_load_channel == {PORT_BIT, 5'(c)};
      assign drain = time_tick && unsent_q != 20'd0;
      assign drain_lag = drain && lag_q != 20'd0;

      // Step the depth and its level
      // The level code is shifted rather than decoded from the new depth,
      // so the pick only drives the final multiplexers.
      assign grow = take[c] && !dequeue;
      assign shrink = dequeue && !take[c] && !level_q[0];
      assign level_down = depth_q[4] ? 16'h8000 : {1'b0, level_q[15:1]};

      // Add returns and take the charge
      assign credit_sum = {1'b0, credit_q} + (refill ? {5'd0, credit_in_count} : 9'd0);
      assign credit_less = credit_sum - 9'd1;
      assign credit_keep = credit_sum[8] ? 8'hFF : credit_sum[7:0];
      assign credit_take = credit_less[8] ? 8'hFF : credit_less[7:0];

      // Charge and drain the backlog
      assign lag_keep = drain_lag ? decrement20(lag_q) : lag_q;
      assign lag_sum = {1'b0, lag_q} + {7'd0, candidate_length};
      assign lag_take = saturate20(lag_sum - {20'd0, drain_lag});
      assign unsent_grow = {1'b0, unsent_q} + {7'd0, deq_length} - {20'd0, drain};
      assign unsent_keep = drain ? decrement20(unsent_q) : unsent_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          depth_q <= 5'd0;
          level_q <= 16'd1;
          credit_q <= 8'd0;
          credit_ok_q <= 1'b0;
          lag_q <= 20'd0;
          unsent_q <= 20'd0;
        end else begin
          if (grow) begin
            depth_q <= depth_q + 5'd1;
            level_q <= {level_q[14:0], 1'b0};
          end else if (shrink) begin
            depth_q <= depth_q - 5'd1;
            level_q <= level_down;
          end
          if (reload) begin
            credit_q <= credit_load_value;
            credit_ok_q <= credit_load_value != 8'd0;
          end else if (take[c]) begin
            credit_q <= credit_take;
            credit_ok_q <= credit_take != 8'd0;
          end else begin
            credit_q <= credit_keep;
            credit_ok_q <= credit_keep != 8'd0;
          end
          lag_q <= take[c] ? lag_take : lag_keep;
          unsent_q <= dequeue ? saturate20(unsent_grow) : unsent_keep;
        end
      end

      assign depth[c] = depth_q;
      assign level[c] = level_q;
      assign credit[c] = credit_q;
      assign credit_ok[c] = credit_ok_q;
      assign lag[c] = lag_q;
      assign lag_raised[c] = saturate20(lag_sum);
    end else begin : g_absent
      assign depth[c] = 5'd0;
      assign level[c] = 16'd0;
      assign credit[c] = 8'd0;
      assign credit_ok[c] = 1'b0;
      assign lag[c] = 20'd0;
      assign lag_raised[c] = 20'd0;
    end
  end

  // Raise the group bounds after a charge
  // The raise is the picked channel's lag plus length, summed beside the
  // pick and registered with it, so no adder precedes the bound compare.
  assign raise_value = pick_raise;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      raise[g] = pick_valid && |(group_row[g] & pick_one_hot);
    end
  end

  // Walk one group at a time for its exact maximum
  // Each channel's lag is sampled into a register and folded in on the next
  // cycle, and the bound is installed one cycle after the last sample.
  // Raises seen during the walk are folded in as well, so the installed
  // value still covers a channel charged after the walk had passed it. The
  // port bound is walked over every channel at the same time.
  assign walk_last = walk_channel == WALK_END;
  assign walk_step = (!walk_last && group_row[walk_group][walk_channel[4:0]]) ? lag[walk_channel[4:0]] : 20'd0;
  assign walk_raise = raise[walk_group] ? raise_value : 20'd0;
  assign walk_cleared = group_mask_write && group_mask_write_group == {PORT_BIT, walk_group};
  assign port_step = walk_last ? 20'd0 : lag[walk_channel[4:0]];
  assign port_raise = pick_valid ? raise_value : 20'd0;

  always_comb begin
    walk_next = walk_max;
    if (walk_sample > walk_next) begin
      walk_next = walk_sample;
    end
    if (walk_raise > walk_next) begin
      walk_next = walk_raise;
    end
    port_walked = port_max;
    if (port_sample > port_walked) begin
      port_walked = port_sample;
    end
    if (port_raise > port_walked) begin
      port_walked = port_raise;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_group <= 5'd0;
      walk_channel <= 6'd0;
      walk_max <= 20'd0;
      walk_sample <= 20'd0;
      walk_abort <= 1'b0;
      port_max <= 20'd0;
      port_sample <= 20'd0;
    end else if (walk_last) begin
      walk_group <= walk_group + 5'd1;
      walk_channel <= 6'd0;
      walk_max <= 20'd0;
      walk_sample <= 20'd0;
      walk_abort <= 1'b0;
      port_max <= 20'd0;
      port_sample <= 20'd0;
    end else begin
      walk_channel <= walk_channel + 6'd1;
      walk_max <= walk_next;
      walk_sample <= walk_step;
      walk_abort <= walk_abort || walk_cleared;
      port_max <= port_walked;
      port_sample <= port_step;
    end
  end

  // Update the port bound
  always_comb begin
    if (walk_last) begin
      port_next = port_walked;
    end else if (pick_valid && raise_value > port_bound) begin
      port_next = raise_value;
    end else begin
      port_next = port_bound;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_bound <= 20'd0;
    end else begin
      port_bound <= port_next;
    end
  end

  // Update the group bounds
  // A mask write sets the bound to the port bound until the walk has
  // measured the group again, because the new member's lag is covered only
  // there.
  always_comb begin
    for (int g = 0; g < 32; g++) begin
      if (group_mask_write && group_mask_write_group == {PORT_BIT, 5'(g)}) begin
        bound_next[g] = port_next;
      end else if (walk_last && !walk_abort && walk_group == 5'(g)) begin
        bound_next[g] = walk_next;
      end else if (raise[g] && raise_value > bound[g]) begin
        bound_next[g] = raise_value;
      end else begin
        bound_next[g] = bound[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound <= '0;
    end else begin
      bound <= bound_next;
    end
  end

  // Check that every bound covers its channels
  // The next bound of a group is checked against the lags of this cycle,
  // so a charge on the last edge must already be folded in. This also
  // holds in the cycle of a mask write, whose new members are visible one
  // edge before the group's bound is loaded.
  function automatic logic bound_covers(input logic [31:0] row, input logic [19:0] bound_value,
                                        input logic raised, input logic [19:0] raised_value,
                                        input logic [31:0][19:0] lags);
    logic [19:0] limit;
    limit = (raised && raised_value > bound_value) ? raised_value : bound_value;
    for (int c = 0; c < 32; c++) begin
      if (row[c] && lags[c] > limit) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  for (genvar g = 0; g < 32; g++) begin : g_bound_check
    assert property (@(posedge clk) bound_covers(group_row[g], bound_next[g], 1'b0, 20'd0, lag));
  end

  assert property (@(posedge clk) bound_covers(exists, port_bound, pick_valid, raise_value, lag));

  // Check that the sample lines up with the charge terms
  // A follower checked after a cycle in which its predecessor was not
  // masked would read a bound that misses more than the last two edges.
  assert property (@(posedge clk)
    (hold_check && candidate_group[5] == PORT_BIT)
    |-> $past(mask_load) && $past(mask_group) == candidate_group);

  // Check that the follower check covers the predecessor
  // Every channel that the predecessor can take lies at or below the
  // sampled bound, or is one of the two charged channels and at or below
  // its new lag.
  function automatic logic follower_covered(input logic [31:0] choice, input logic [19:0] bound_value,
                                            input logic [31:0] picked, input logic [19:0] picked_value,
                                            input logic [31:0] previous, input logic [19:0] previous_value,
                                            input logic [31:0][19:0] lags);
    for (int c = 0; c < 32; c++) begin
      if (choice[c] && lags[c] > bound_value && !(picked[c] && lags[c] <= picked_value)
          && !(previous[c] && lags[c] <= previous_value)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  assert property (@(posedge clk)
    (hold_check && candidate_group[5] == PORT_BIT)
    |-> follower_covered(eligible, bound_seen, pick_valid ? pick_one_hot : 32'd0, pick_raise,
                         previous_valid ? previous_one_hot : 32'd0, previous_raise, lag));

  // Check that a follower let through lies within reach of every choice
  // No channel of the group lies below any channel that the predecessor can
  // take by more than the predecessor's window less its length.
  function automatic logic follower_clear(input logic [31:0] row, input logic [31:0] choice,
                                          input logic signed [17:0] gap, input logic [31:0][19:0] lags);
    for (int c = 0; c < 32; c++) begin
      for (int x = 0; x < 32; x++) begin
        if (row[c] && choice[x] && $signed({2'd0, lags[c]}) < $signed({2'd0, lags[x]}) + 22'(gap)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  assert property (@(posedge clk)
    (hold_check && candidate_group[5] == PORT_BIT && !(|held))
    |-> follower_clear(candidate_row, eligible, follower_gap, lag));

  // Report groups with room and credit
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      ready_channel[c] = channel_enable[c] && credit[c] >= 8'd8 && depth[c] <= 5'd8;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_ready <= 32'd0;
    end else begin
      for (int g = 0; g < 32; g++) begin
        group_ready[g] <= cfg_enable && sweep_done && |(group_row[g] & ready_channel);
      end
    end
  end

  // Export the channel state
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      ch_depth[c*5 +: 5] = depth[c];
      ch_backlog[c*20 +: 20] = lag[c];
      ch_credit[c*8 +: 8] = credit[c];
    end
  end

endmodule
