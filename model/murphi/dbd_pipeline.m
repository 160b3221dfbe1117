-- Descriptor pipeline by cycle

const
  FLOWS: 2;
  CHANNELS: 2;
  GROUPS: 2;
  DEPTH: 1;
  CREDIT: 2;
  -- A descriptor and the window together are shorter than the allowance, so a horizon
  -- would mask its own channel without the exemption. run.sh also checks a window of 2.
  WINDOW: 0;
  ALLOWANCE: 2;
  MAXLEN: 1;
  MAXLAG: 2;
  SEQMOD: 3;

  -- design rules, flipped only to show that a check fails
  LIVE_BITS: true;
  SEQ_BYPASS: true;
  FORWARD_QUEUE_WRITE: true;
  FORWARD_WRITE_REGISTER: true;
  HOLD_RULE: true;
  HOLD_PICKED: true;
  HOLD_PREVIOUS: true;
  STALL_REFRESH: true;
  RESULT_REFRESH: true;
  WALK_RAISE: true;
  HORIZON_CHANNEL_EXEMPT: true;
  WRITE_REGISTER_CHANNEL: true;

  MAXHZ: MAXLAG + MAXLEN + ALLOWANCE;

type
  flow_t: 0..FLOWS-1;
  chan_t: 0..CHANNELS-1;
  group_t: 0..GROUPS-1;
  len_t: 1..MAXLEN;
  seq_t: 0..SEQMOD-1;
  lag_t: 0..MAXLAG;
  hz_t: 0..MAXHZ;
  mask_t: array[chan_t] of boolean;

  -- horizon and the channel that holds it
  window_t: record
    hz: hz_t;
    holder: chan_t;
  end;

  channel_t: record
    depth: 0..DEPTH+1;
    credit: -1..CREDIT;
    lag: lag_t;
  end;

  ingress_t: record
    valid: boolean;
    flow: flow_t;
    length: len_t;
  end;

  read_t: record
    valid: boolean;
    flow: flow_t;
    length: len_t;
    seq_data: seq_t;
    window_data: window_t;
  end;

  result_t: record
    valid: boolean;
    flow: flow_t;
    length: len_t;
    seq: seq_t;
    window: window_t;
  end;

  mask_stage_t: record
    valid: boolean;
    flow: flow_t;
    length: len_t;
    seq: seq_t;
    window: window_t;
    eligible: mask_t;
  end;

  pick_t: record
    valid: boolean;
    flow: flow_t;
    channel: chan_t;
    lag: lag_t;
    window: window_t;
  end;

  charge_t: record
    valid: boolean;
    channel: chan_t;
    lag: lag_t;
  end;

  write_t: record
    valid: boolean;
    flow: flow_t;
    window: window_t;
  end;

var
  -- tables
  seq_ram: array[flow_t] of seq_t;
  window_ram: array[flow_t] of window_t;
  channel: array[chan_t] of channel_t;
  bound: array[group_t] of lag_t;
  walk_group: group_t;

  -- the bound of flow 0's group as the hold check reads it, one and two cycles back
  bound_seen: lag_t;
  bound_sampled: lag_t;
  previous: charge_t;

  -- pipeline registers
  ingress: ingress_t;
  reading: read_t;
  result: result_t;
  masking: mask_stage_t;
  picked: pick_t;
  written: write_t;

  -- reference values, with flow 0 sequence numbers kept relative to the next expected one
  exact: array[flow_t] of window_t;
  starved: 0..2;
  shut_out: 0..2;

-- Bonding groups: flow 0 on group 0 (channels 0 and 1), flow 1 on group 1 (channel 1)
function group_of(f: flow_t): group_t;
begin
  return f;
end;

function in_group(g: group_t; c: chan_t): boolean;
begin
  return g = 0 | c = 1;
end;

-- Flow 1 is background traffic whose own sequence and horizon are not tracked
function tracked(f: flow_t): boolean;
begin
  return f = 0;
end;

-- Horizon after a charge: the arrival takes the horizon and its channel only when it is later
function charge(w: window_t; c: chan_t; arrival: hz_t): window_t;
var r: window_t;
begin
  r := w;
  if arrival + ALLOWANCE > w.hz then
    r.hz := arrival + ALLOWANCE;
    r.holder := c;
  end;
  return r;
end;

function cleared(): window_t;
var r: window_t;
begin
  r.hz := 0;
  r.holder := 0;
  return r;
end;

function window_mask(f: flow_t; w: window_t; length: len_t): mask_t;
var m: mask_t;
begin
  for c: chan_t do
    m[c] := in_group(group_of(f), c)
            & (HORIZON_CHANNEL_EXEMPT & c = w.holder | !(channel[c].lag + length < w.hz - WINDOW));
    if !LIVE_BITS then
      m[c] := m[c] & channel[c].credit > 0 & channel[c].depth < DEPTH;
    end;
  end;
  return m;
end;

-- Newest same-flow horizon in flight, else the stage's own
function forwarded(f: flow_t; own: window_t): window_t;
var r: window_t;
begin
  if FORWARD_QUEUE_WRITE & picked.valid & picked.flow = f then
    return picked.window;
  elsif FORWARD_WRITE_REGISTER & written.valid & written.flow = f then
    r := written.window;
    if !WRITE_REGISTER_CHANNEL then
      r.holder := own.holder;
    end;
    return r;
  else
    return own;
  end;
end;

function live(c: chan_t): boolean;
begin
  return masking.eligible[c] & (!LIVE_BITS | channel[c].credit > 0 & channel[c].depth < DEPTH);
end;

function queued(c: chan_t): 0..DEPTH+1;
begin
  if picked.valid & picked.channel = c then
    return channel[c].depth - 1;
  else
    return channel[c].depth;
  end;
end;

-- A horizon no more than the window and a byte ahead masks nothing, now or after a later charge,
-- so it is cleared with its channel to keep the states few
function decrement(w: window_t): window_t;
var r: window_t;
begin
  r := w;
  if w.hz > WINDOW + 2 then
    r.hz := w.hz - 1;
  else
    r := cleared();
  end;
  return r;
end;

-- Largest lag that the descriptor in the mask stage can pick, as the hold check sees it: the bound
-- as read two cycles back, raised by the charges of the last two edges
function reach(): lag_t;
var r: lag_t;
begin
  r := bound_seen;
  if HOLD_PICKED & picked.valid & masking.eligible[picked.channel] & picked.lag > r then
    r := picked.lag;
  end;
  if HOLD_PREVIOUS & previous.valid & masking.eligible[previous.channel] & previous.lag > r then
    r := previous.lag;
  end;
  return r;
end;

-- A same-flow follower must be held when a channel of its group lies below the reach by more than
-- its window and length, and may be held when it lies below by more than the window alone
function hold_checked(): boolean;
begin
  return HOLD_RULE & masking.valid & result.valid & masking.flow = result.flow & tracked(result.flow);
end;

function hold_must(): boolean;
begin
  return exists c: chan_t do
    in_group(group_of(result.flow), c)
    & channel[c].lag + WINDOW + result.length < reach() + masking.length + ALLOWANCE
  end;
end;

function hold_may(): boolean;
begin
  return exists c: chan_t do
    in_group(group_of(result.flow), c) & channel[c].lag + WINDOW < reach() + masking.length + ALLOWANCE
  end;
end;

-- The RTL holds in every case that the weaker rule allows, and the loose choice checks the exact
-- rule as well, so any rule between the two is covered
ruleset input: 0..MAXLEN+1; step: 0..2; framer: 0..2*CHANNELS; loose: boolean do
  rule "clock"
    (framer = 0
     | framer >= 1 & framer <= CHANNELS & queued(framer-1) > 0
     | framer > CHANNELS & channel[framer-CHANNELS-1].credit + channel[framer-CHANNELS-1].depth < CREDIT)
    & (!loose | hold_checked() & !hold_must() & hold_may())
  ==>
  var pick_ok: boolean;
      best: chan_t;
      arrival: hz_t;
      new_window: window_t;
      hold: boolean;
      mask_window: window_t;
      mask_now: mask_t;
      bound_start: lag_t;
      result_seq: seq_t;
      result_window: window_t;
      mask_moves: boolean;
      result_moves: boolean;
      result_free: boolean;
      reading_moves: boolean;
      reading_free: boolean;
      ingress_free: boolean;
      seq_write: boolean;
      seq_write_flow: flow_t;
      seq_write_data: seq_t;
      next_masking: mask_stage_t;
      next_result: result_t;
      next_reading: read_t;
      next_picked: pick_t;
      next_written: write_t;
      walk_max: lag_t;
      charged: boolean;
      charged_lag: 0..MAXLAG+MAXLEN;
      renumber: boolean;
  begin
    renumber := false;
    bound_start := bound[0];

    -- pick the shallowest live channel
    pick_ok := false;
    if masking.valid then
      for c: chan_t do
        if live(c) then
          if !pick_ok then
            best := c;
            pick_ok := true;
          elsif channel[c].depth < channel[best].depth then
            best := c;
          end;
        end;
      end;
    end;

    -- count cycles in which the pick waits beside a channel it could take
    if masking.valid then
      mask_now := window_mask(masking.flow, forwarded(masking.flow, masking.window), masking.length);
    end;
    if masking.valid & !pick_ok
       & exists c: chan_t do mask_now[c] & channel[c].credit > 0 & channel[c].depth < DEPTH end then
      assert starved < 2 "descriptor waits with a free channel";
      starved := starved + 1;
    else
      starved := 0;
    end;

    -- count cycles in which the pick waits beside the channel that holds its flow's horizon
    if masking.valid & tracked(masking.flow) & !pick_ok
       & channel[exact[masking.flow].holder].credit > 0 & channel[exact[masking.flow].holder].depth < DEPTH then
      assert shut_out < 2 "descriptor waits beside its horizon channel";
      shut_out := shut_out + 1;
    else
      shut_out := 0;
    end;

    -- check the pick against the reference values
    charged := false;
    next_picked.valid := false;
    if pick_ok then
      alias f: masking.flow do
        assert masking.seq = 0 "sequence number duplicated or skipped";
        arrival := channel[best].lag + masking.length;
        assert best = exact[f].holder | arrival + WINDOW >= exact[f].hz
          "follower lands outside the window of an earlier descriptor";
        if tracked(f) then
          renumber := true;
          exact[f] := charge(exact[f], best, arrival);
          new_window := charge(forwarded(f, masking.window), best, arrival);
        else
          new_window := cleared();
        end;
        assert new_window.hz >= exact[f].hz "written-back horizon below an earlier descriptor's";
        assert new_window.hz = exact[f].hz & new_window.holder = exact[f].holder
          "written-back horizon differs from the exact record";
        next_picked.valid := true;
        next_picked.flow := f;
        next_picked.channel := best;
        next_picked.window := new_window;
      end;
      charged := true;
      charged_lag := channel[best].lag + masking.length;
      if charged_lag > MAXLAG then
        next_picked.lag := MAXLAG;
      else
        next_picked.lag := charged_lag;
      end;
    else
      undefine next_picked;
      next_picked.valid := false;
    end;

    -- mask the descriptor in the flow result stage
    mask_moves := !masking.valid | pick_ok;
    hold := false;
    if result.valid then
      mask_window := forwarded(result.flow, result.window);
      mask_now := window_mask(result.flow, mask_window, result.length);
      if pick_ok & hold_checked() then
        hold := hold_must() | !loose & hold_may();
      end;
    end;
    result_moves := result.valid & mask_moves & !hold;
    result_free := !result.valid | result_moves;

    if result_moves then
      next_masking.valid := true;
      next_masking.flow := result.flow;
      next_masking.length := result.length;
      next_masking.seq := result.seq;
      next_masking.window := mask_window;
      next_masking.eligible := mask_now;
    elsif mask_moves then
      undefine next_masking;
      next_masking.valid := false;
    else
      -- a stalled descriptor selects its masks again from fresh state
      next_masking := masking;
      if STALL_REFRESH then
        next_masking.window := forwarded(masking.flow, masking.window);
      end;
      if !tracked(masking.flow) then
        next_masking.window := cleared();
      end;
      next_masking.eligible := window_mask(masking.flow, next_masking.window, masking.length);
    end;

    -- form the flow result
    seq_write := result_moves;
    if seq_write & tracked(result.flow) then
      seq_write_flow := result.flow;
      seq_write_data := (result.seq + 1) % SEQMOD;
    else
      seq_write := false;
    end;
    reading_moves := reading.valid & result_free;
    reading_free := !reading.valid | reading_moves;
    if reading_moves then
      if SEQ_BYPASS & result.valid & result.flow = reading.flow then
        result_seq := (result.seq + 1) % SEQMOD;
      elsif SEQ_BYPASS & masking.valid & masking.flow = reading.flow then
        result_seq := (masking.seq + 1) % SEQMOD;
      else
        result_seq := reading.seq_data;
      end;
      result_window := forwarded(reading.flow, reading.window_data);
      next_result.valid := true;
      next_result.flow := reading.flow;
      next_result.length := reading.length;
      if tracked(reading.flow) then
        next_result.seq := result_seq;
        next_result.window := result_window;
      else
        next_result.seq := 0;
        next_result.window := cleared();
      end;
    elsif result_moves | !result.valid then
      undefine next_result;
      next_result.valid := false;
    else
      -- a held result takes the forwarded horizon again, or a write that passes while it waits is lost
      next_result := result;
      if RESULT_REFRESH then
        next_result.window := mask_window;
      end;
    end;

    -- read the context of the next descriptor, or again for a waiting one
    ingress_free := !ingress.valid | reading_free;
    if reading_free then
      if ingress.valid then
        next_reading.valid := true;
        next_reading.flow := ingress.flow;
        next_reading.length := ingress.length;
      else
        undefine next_reading;
        next_reading.valid := false;
      end;
    else
      next_reading := reading;
    end;
    if next_reading.valid & !tracked(next_reading.flow) then
      next_reading.seq_data := 0;
      next_reading.window_data := cleared();
    elsif next_reading.valid then
      -- a write of the same word on the same edge leaves the read data undefined
      if seq_write & seq_write_flow = next_reading.flow then
        undefine next_reading.seq_data;
      else
        next_reading.seq_data := seq_ram[next_reading.flow];
      end;
      if picked.valid & picked.flow = next_reading.flow then
        undefine next_reading.window_data;
      else
        next_reading.window_data := window_ram[next_reading.flow];
      end;
    end;

    -- write back sequence and horizon
    if seq_write then
      seq_ram[seq_write_flow] := seq_write_data;
    end;
    if picked.valid then
      window_ram[picked.flow] := picked.window;
      next_written.valid := true;
      next_written.flow := picked.flow;
      next_written.window := picked.window;
    else
      undefine next_written;
      next_written.valid := false;
    end;

    -- accept a descriptor
    if ingress_free then
      if input > 0 then
        ingress.valid := true;
        if input > MAXLEN then
          ingress.flow := 1;
          ingress.length := 1;
        else
          ingress.flow := 0;
          ingress.length := input;
        end;
      else
        undefine ingress;
        ingress.valid := false;
      end;
    end;

    -- recompute one group bound from the lags at the start of the cycle
    walk_max := 0;
    for c: chan_t do
      if in_group(walk_group, c) & channel[c].lag > walk_max then
        walk_max := channel[c].lag;
      end;
    end;

    -- charge the picked channel and raise its group bounds
    if charged then
      alias ch: channel[best] do
        ch.depth := ch.depth + 1;
        ch.credit := ch.credit - 1;
        if charged_lag > MAXLAG then
          ch.lag := MAXLAG;
        else
          ch.lag := charged_lag;
        end;
        for g: group_t do
          if in_group(g, best) & ch.lag > bound[g] then
            bound[g] := ch.lag;
          end;
        end;
        if WALK_RAISE & in_group(walk_group, best) & ch.lag > walk_max then
          walk_max := ch.lag;
        end;
      end;
    end;

    -- lower the walked group's bound
    bound[walk_group] := walk_max;
    walk_group := (walk_group + 1) % GROUPS;

    -- serve the framer
    if framer > 0 & framer <= CHANNELS then
      channel[framer-1].depth := channel[framer-1].depth - 1;
    elsif framer > CHANNELS then
      channel[framer-CHANNELS-1].credit := channel[framer-CHANNELS-1].credit + 1;
    end;

    -- keep the charge of the last edge and the bound samples
    if picked.valid then
      previous.valid := true;
      previous.channel := picked.channel;
      previous.lag := picked.lag;
    else
      undefine previous;
      previous.valid := false;
    end;
    bound_seen := bound_sampled;
    bound_sampled := bound_start;

    masking := next_masking;
    result := next_result;
    reading := next_reading;
    picked := next_picked;
    written := next_written;

    -- count sequence numbers from the next expected one
    if renumber then
      seq_ram[0] := (seq_ram[0] + SEQMOD - 1) % SEQMOD;
      if reading.valid & tracked(reading.flow) & !isundefined(reading.seq_data) then
        reading.seq_data := (reading.seq_data + SEQMOD - 1) % SEQMOD;
      end;
      if result.valid & tracked(result.flow) then
        result.seq := (result.seq + SEQMOD - 1) % SEQMOD;
      end;
      if masking.valid & tracked(masking.flow) then
        masking.seq := (masking.seq + SEQMOD - 1) % SEQMOD;
      end;
    end;

    -- advance channel time by one byte
    if step > 0 then
      for c: chan_t do
        if step = 2 & channel[c].lag > 0 then
          channel[c].lag := channel[c].lag - 1;
        end;
      end;
      for f: flow_t do
        window_ram[f] := decrement(window_ram[f]);
        exact[f] := decrement(exact[f]);
      end;
      if reading.valid & !isundefined(reading.window_data.hz) then
        reading.window_data := decrement(reading.window_data);
      end;
      if result.valid then result.window := decrement(result.window); end;
      if masking.valid then masking.window := decrement(masking.window); end;
      if picked.valid then picked.window := decrement(picked.window); end;
      if written.valid then written.window := decrement(written.window); end;
    end;
  end;
end;

startstate
begin
  for f: flow_t do
    seq_ram[f] := 0;
    window_ram[f] := cleared();
    exact[f] := cleared();
  end;
  starved := 0;
  shut_out := 0;
  for c: chan_t do
    channel[c].depth := 0;
    channel[c].credit := CREDIT;
    channel[c].lag := 0;
  end;
  for g: group_t do
    bound[g] := 0;
  end;
  walk_group := 0;
  bound_seen := 0;
  bound_sampled := 0;
  undefine previous;
  previous.valid := false;
  undefine ingress;
  ingress.valid := false;
  undefine reading;
  reading.valid := false;
  undefine result;
  result.valid := false;
  undefine masking;
  masking.valid := false;
  undefine picked;
  picked.valid := false;
  undefine written;
  written.valid := false;
end;

invariant "depth within the queue"
  forall c: chan_t do channel[c].depth <= DEPTH end;

invariant "credit never negative"
  forall c: chan_t do channel[c].credit >= 0 end;

invariant "group bound covers its channels"
  forall g: group_t do forall c: chan_t do
    !in_group(g, c) | channel[c].lag <= bound[g]
  end end;
