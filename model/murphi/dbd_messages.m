-- Bonded flow and modem resequencer

const
  CHANNELS: 3;
  DEPTH: 2;
  CREDIT: 3;
  FRAMER_SLOTS: 2;
  PACKETS: 5;
  MAXLEN: 3;
  -- Every window up to MAXWINDOW is a start state. A window of 0 makes a 1-byte packet and
  -- its window shorter than the allowance, and a flipped HORIZON_MAX is caught only with a
  -- window longer than the allowance.
  MAXWINDOW: 3;
  SERVICE_WAIT: 1;

  -- design rules, flipped only to show that a check fails
  UNSENT_COUNTED: true;
  HORIZON_MAX: true;
  LINE_BUSY: true;
  SERVICE_ALLOWANCE: true;
  HORIZON_CHANNEL_EXEMPT: true;

  MAXLAG: CREDIT * MAXLEN;

  -- A framer can fetch at any time while its line is busy, and its line idles for at
  -- most SERVICE_WAIT byte times before each fetch while the framer is empty and the
  -- queue is not. A packet is charged behind at most DEPTH - 1 queued packets, so it
  -- arrives at most DEPTH * SERVICE_WAIT byte times after T + lag + L. The worst case
  -- is reachable, so the allowance cannot be smaller.
  ALLOWANCE: DEPTH * SERVICE_WAIT;

type
  chan_t: 0..CHANNELS-1;
  seq_t: 0..PACKETS-1;
  len_t: 1..MAXLEN;
  lag_t: 0..MAXLAG;
  horizon_t: 0..MAXLAG + MAXLEN + ALLOWANCE;
  window_t: 0..MAXWINDOW;

  packet_t: record
    seq: seq_t;
    length: len_t;
  end;

  line_t: record
    seq: seq_t;
    left: 0..MAXLEN;
  end;

  channel_t: record
    depth: 0..DEPTH;
    queue: array[0..DEPTH-1] of packet_t;
    credit: 0..CREDIT;
    lag: lag_t;
    unsent: lag_t;
    idle: 0..SERVICE_WAIT;
    fetched: 0..FRAMER_SLOTS;
    framer: array[0..FRAMER_SLOTS-1] of line_t;
  end;

var
  next_seq: 0..PACKETS;
  pending: boolean;
  descriptor: packet_t;
  channel: array[chan_t] of channel_t;
  -- horizon less channel time, floored at 0 because every arrival is at least 1 ahead
  horizon: horizon_t;
  -- channel of the packet that set the horizon
  holder: chan_t;
  window: window_t;
  expected: 0..PACKETS;
  held: array[seq_t] of boolean;
  age: array[seq_t] of 0..MAXWINDOW+1;
  host: 0..PACKETS;

function masked(c: chan_t; length: len_t): boolean;
begin
  return !(HORIZON_CHANNEL_EXEMPT & c = holder) & channel[c].lag + length < horizon - window;
end;

function eligible(c: chan_t; length: len_t): boolean;
begin
  return channel[c].credit > 0 & channel[c].depth < DEPTH & !masked(c, length);
end;

function copies(s: seq_t): 0..PACKETS * 4;
var n: 0..PACKETS * 4;
begin
  n := 0;
  if pending & descriptor.seq = s then n := n + 1; end;
  for c: chan_t do
    for i := 0 to DEPTH-1 do
      if i < channel[c].depth & channel[c].queue[i].seq = s then n := n + 1; end;
    end;
    for i := 0 to FRAMER_SLOTS-1 do
      if i < channel[c].fetched & channel[c].framer[i].seq = s then n := n + 1; end;
    end;
  end;
  if held[s] then n := n + 1; end;
  if s < expected then n := n + 1; end;
  return n;
end;

-- Modem side
procedure release();
begin
  while expected < PACKETS & held[expected] do
    held[expected] := false;
    undefine age[expected];
    assert expected = host "host receives a gap in the sequence";
    host := host + 1;
    expected := expected + 1;
  end;
end;

procedure skip();
begin
  while expected < PACKETS & !held[expected] do
    expected := expected + 1;
  end;
  release();
end;

procedure arrive(s: seq_t);
begin
  if s < expected then
    error "packet arrives after the modem passed its sequence number";
  end;
  if held[s] then
    error "duplicate packet at the modem";
  end;
  held[s] := true;
  age[s] := 0;
  release();
end;

-- Flow stage
ruleset length: len_t do
  rule "accept descriptor"
    !pending & next_seq < PACKETS
  ==>
  begin
    pending := true;
    descriptor.seq := next_seq;
    descriptor.length := length;
    next_seq := next_seq + 1;
  end;
end;

-- Select and charge
rule "pick"
  pending & exists c: chan_t do eligible(c, descriptor.length) end
==>
var best: chan_t;
    found: boolean;
    arrival: horizon_t;
begin
  found := false;
  for c: chan_t do
    if eligible(c, descriptor.length) then
      if !found then
        best := c;
        found := true;
      elsif channel[c].depth < channel[best].depth then
        best := c;
      end;
    end;
  end;

  -- write back the horizon
  arrival := channel[best].lag + descriptor.length;
  if SERVICE_ALLOWANCE then
    arrival := arrival + ALLOWANCE;
  end;
  if HORIZON_MAX & horizon >= arrival then
  else
    horizon := arrival;
    holder := best;
  end;

  -- charge the channel
  alias ch: channel[best] do
    ch.queue[ch.depth] := descriptor;
    ch.depth := ch.depth + 1;
    ch.credit := ch.credit - 1;
    ch.lag := ch.lag + descriptor.length;
  end;
  pending := false;
  undefine descriptor;
end;

-- Framer fetch
ruleset c: chan_t do
  rule "framer fetches"
    channel[c].depth > 0 & channel[c].fetched < FRAMER_SLOTS
  ==>
  begin
    alias ch: channel[c] do
      ch.framer[ch.fetched].seq := ch.queue[0].seq;
      ch.framer[ch.fetched].left := ch.queue[0].length;
      ch.fetched := ch.fetched + 1;
      ch.idle := 0;
      if UNSENT_COUNTED then
        ch.unsent := ch.unsent + ch.queue[0].length;
      else
        ch.lag := ch.lag - ch.queue[0].length;
      end;
      for i := 0 to DEPTH-2 do
        ch.queue[i] := ch.queue[i+1];
      end;
      ch.depth := ch.depth - 1;
      undefine ch.queue[ch.depth];
    end;
  end;
end;

-- Line byte time
rule "byte time"
  !LINE_BUSY | forall c: chan_t do
    !(channel[c].fetched = 0 & channel[c].depth > 0 & channel[c].idle = SERVICE_WAIT)
  end
==>
var done: array[chan_t] of boolean;
    finished: array[chan_t] of seq_t;
begin
  -- age held packets
  if horizon > 0 then horizon := horizon - 1; end;
  if horizon = 0 then holder := 0; end;
  for s: seq_t do
    if held[s] then
      age[s] := age[s] + 1;
    end;
  end;

  -- give up on a hole older than the window
  if exists s: seq_t do held[s] & age[s] > window end then
    skip();
  end;

  -- send one byte on every busy line and count the service waits
  for c: chan_t do
    done[c] := false;
    alias ch: channel[c] do
      if ch.fetched > 0 then
        ch.framer[0].left := ch.framer[0].left - 1;
        if UNSENT_COUNTED then
          ch.unsent := ch.unsent - 1;
          ch.lag := ch.lag - 1;
        end;
        if ch.framer[0].left = 0 then
          done[c] := true;
          finished[c] := ch.framer[0].seq;
          for i := 0 to FRAMER_SLOTS-2 do
            ch.framer[i] := ch.framer[i+1];
          end;
          ch.fetched := ch.fetched - 1;
          undefine ch.framer[ch.fetched];
          ch.credit := ch.credit + 1;
        end;
      elsif ch.depth > 0 & ch.idle < SERVICE_WAIT then
        ch.idle := ch.idle + 1;
      end;
    end;
  end;

  -- deliver finished packets
  for c: chan_t do
    if done[c] then
      arrive(finished[c]);
    end;
  end;
end;

rule "idle"
  host = PACKETS
==>
begin
end;

ruleset w: window_t do startstate
begin
  window := w;
  next_seq := 0;
  pending := false;
  undefine descriptor;
  for c: chan_t do
    channel[c].depth := 0;
    undefine channel[c].queue;
    channel[c].credit := CREDIT;
    channel[c].lag := 0;
    channel[c].unsent := 0;
    channel[c].idle := 0;
    channel[c].fetched := 0;
    undefine channel[c].framer;
  end;
  horizon := 0;
  holder := 0;
  expected := 0;
  for s: seq_t do
    held[s] := false;
  end;
  undefine age;
  host := 0;
end; end;

invariant "ownership"
  forall s: seq_t do
    copies(s) = (s < next_seq ? 1 : 0)
  end;

invariant "depth and credit"
  forall c: chan_t do
    channel[c].depth + channel[c].fetched + channel[c].credit = CREDIT
  end;

invariant "host order"
  host = expected;

invariant "no wait beside the horizon channel"
  !pending | channel[holder].credit = 0 | channel[holder].depth = DEPTH
  | exists c: chan_t do eligible(c, descriptor.length) end;

liveness "every packet delivered"
  host = PACKETS;
