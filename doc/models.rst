Protocol models
===============

The ordering rule of the block is model-checked in Murphi beside the RTL. Two models
cover it. The message model follows one bonded flow from the distributor over the
channels' queues and lines into the cable modem's resequencer. The pipeline model
follows the descriptor pipeline cycle by cycle, with its tables, bypasses, forwarding,
group bound and hold rule. Both are checked exhaustively by rumur at the sizes below.

You run both models with ``make model``, or directly with ``model/murphi/run.sh``. The
script builds each verifier into ``build/murphi/`` (or the folder named by
``MODEL_BUILD``), runs it with 4 threads and a limit of 300 s, and exits non-zero when a
model reports an error, runs out of time or ends without a verdict. The pipeline model is
checked twice, with a window of 0 as written and with a window of 2 bytes.
``model/murphi/run.sh mutants`` flips each design rule of the models in turn (the
``true`` constants at the top of each file) and passes only when every flipped rule is
caught by the property named for it. Neither command runs in CI.

Message model
-------------

``model/murphi/dbd_messages.m`` contains one flow of five packets with lengths of one to
three bytes, three channels in one bonding group, and the resequencer of one modem.
Each channel has a queue, framer credit, the backlog ``lag`` and the dequeued but
unsent byte count ``unsent``. Its framer holds up to two fetched packets and sends one
byte of the first on every byte time. A fetch stands for the header builder serving the
channel, which can come late. The framer can fetch at any time while its line is busy,
and while the framer is empty and the queue is not, the line idles for up to one byte
time (the service wait) before each fetch. The model chooses every wait freely, and the
backlog does not drain while the line idles. A packet reaches the modem when its last
byte has been sent, so the arrival time comes from the line and not from the estimate.

The distributor picks the shallowest eligible channel (credit, room, not masked by the
window, lowest index on a tie). The window record holds the horizon and the channel that
holds it. When ``T + lag + L + S`` of the picked channel is later than the horizon, it
becomes the horizon and the picked channel its holder, and otherwise the record is kept.
``S`` is the service allowance of 2 bytes. A packet is charged behind at most one queued
packet, so at most two service waits fall between its charge and its first byte, and it
arrives no later than ``T + lag + L + 2``. A channel is masked when ``T + lag + L`` lies
more than the window before the horizon, except the holder, which its own horizon never
masks. Credit is returned when a packet leaves the line. The modem accepts the next
expected packet, holds later ones, and gives up on a hole once a held packet has waited
longer than the window, as a DOCSIS resequencer does. A packet that arrives after its
number was passed, or twice, is an error.

Each window from 0 to 3 bytes is a start state of the same run. With a window of 0, a
1-byte packet and its window are shorter than the allowance, which is the case where a
horizon would mask its own holder. Windows longer than the allowance are needed to show
that the horizon must be a maximum. With a window no longer than the allowance, a new
arrival plus the allowance is never below the horizon, so replacing the record gives the
same result as keeping the later one.

Time is kept relative to the channel-time counter (the horizon is stored as ``H - T``),
so the state space is finite without a wrap. A horizon that has reached the channel time
masks nothing, and its channel is set to 0. The model leaves out the pipeline timing,
a second flow, the token buckets, the counter wrap, the expiry rule and the scrub. A
second flow would only add backlog, which the varied packet lengths already produce.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Value
   * - Channels, queue depth, framer credit
     - 3, 2, 3
   * - Packets fetched ahead by a framer
     - 2
   * - Packets, lengths
     - 5, 1 to 3 bytes
   * - Resequencing window
     - 0 to 3 bytes of line time, one start state each
   * - Service wait before each fetch, service allowance
     - 0 to 1 byte time, 2 bytes of line time

The model's wait is bounded only while the line idles, so a framer that holds a packet
may fetch the next one as late as it likes, which the design's framer rules do not
allow. The model also leaves out the design's allowance formula, a ``LINE_RATE`` write
and the follower check with the allowance, which the pipeline model and the bench cover.

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - Every issued packet is in exactly one place: the distributor, a queue, a framer,
       held at the modem or delivered (invariant ``ownership``).
   * - Data
     - The host receives sequence numbers 0 to 4 once each, and the modem never
       receives a duplicate or a passed number.
   * - Order
     - The host receives every packet in sequence without a gap (assertion in the
       modem's release). A window violation shows here, because the modem skips the
       hole.
   * - Horizon channel
     - A pending descriptor is never left without an eligible channel while the channel
       that holds the horizon has credit and room (invariant ``no wait beside the horizon
       channel``). Every channel is in the flow's group. With the exemption this follows
       from the mask itself. The property shows that the rule without it stalls, and the
       order property shows that the exemption keeps the window.
   * - Credit
     - Depth, fetched packets and credit of each channel add up to its credit grant.
   * - Deadlock
     - From every reachable state all five packets can still be delivered (liveness),
       and no state before that is without a successor.

Pipeline model
--------------

``model/murphi/dbd_pipeline.m`` has one rule per clock cycle. Its parameters choose the
cycle's inputs: a descriptor or none, a byte tick of the channel-time counter with or
without the lines draining, and one framer event (a dequeue or a credit return on one
channel). It contains these tables and registers:

* word B (sequence) and the window record (horizon and the channel that holds it) of
  each flow,
* depth, credit and backlog of each channel, and the group bound of each group,
* the ingress, context read, flow result, mask, pick (queue-write) and write-back
  registers,
* the group bound of flow 0's group as the hold check reads it, and the charge of the
  previous edge.

The sequence number is read at edge 1 and bypassed from the flow result and mask stages,
newest first, and written back when the flow result moves to the mask stage. The window
record is read at edge 1 and written at edge 5. The whole record, horizon and channel,
is forwarded from the queue-write stage and from the register that holds the previous
cycle's write, the newest match replacing the stage's own value. The write-back replaces
the forwarded record with the picked arrival plus the allowance and the picked channel
when that is later than the forwarded horizon, and keeps it otherwise. Every mask
exempts the channel of the record it is formed with. The pick ANDs the registered
eligible set with live credit and not-full bits. The group bound is raised by every
charge, and one group a cycle is recomputed from the lags.

The follower of a same-flow descriptor in the pick stage is checked against the reach
of its predecessor, the group bound as the RTL reads it two cycles back, raised by the
new backlog of each channel charged on the last two edges that the predecessor's
eligible set holds. The follower must be held when a channel of its group lies below
the reach plus the predecessor's length and the allowance by more than the window and
its own length, and it may be held when the channel lies below by more than the window
alone. The RTL holds in every such case. The model takes each case both ways, so it
checks the RTL's rule and every rule between it and the exact one. With a window of 0
the first case applies whenever a channel of the group lies less than 2 bytes above the
reach, so nearly every same-flow follower is held. With a window of 2 bytes a follower
must be held when a channel lies below the reach and may be held when one lies at it.

A read of a word that is written on the same edge returns undefined data. The model
keeps such data undefined and stops with an error if it is ever used, so the bypass and
the forwarding must replace it in every case. A descriptor that finds no channel waits
in the mask stage, and the stages behind it hold.

The model keeps time relative to the counter like the message model, so it leaves out
the wrap of the counter and of the 26-bit horizon, the expiry rule and the scrub. Those
are left to the RTL tests of the skew tracker. A horizon no more than the window and one
byte ahead masks nothing, now or after a later charge, so the model clears it with its
channel to keep the states few. The groups are fixed, so the model has no ``GROUP_MASK``
write and no port bound, which RTL assertions cover. Flow 1's followers are not checked
against the bound and are never held. It also leaves out the skid buffer,
``desc_group_ready``, flows whose word A is not valid, register access to the SRAMs and
the token buckets. A dequeue is taken as soon as the entry is written, which is earlier
than the header builder can, so every real timing is included. The backlog drains on a
byte tick by the model's choice, not from the queued packets, and saturates at its
maximum, as the RTL counter does. Flow 1 is background traffic. It occupies stages and
charges channel 1, but its own sequence number and horizon are not tracked. All
descriptors are one byte long.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Value
   * - Flows
     - 2 (flow 0 checked, flow 1 background)
   * - Channels, queue depth, framer credit
     - 2, 1, 2
   * - Bonding groups
     - flow 0 on channels 0 and 1, flow 1 on channel 1
   * - Window, service allowance
     - 0 bytes (2 bytes in the second run), 2 bytes
   * - Backlog range, sequence numbers
     - 0 to 2 bytes, modulo 3

.. list-table:: Pipeline model properties
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Each flow-0 descriptor reaches the pick with the next sequence number, with no
       duplicate and no skip.
   * - No lost update
     - The record that a pick writes back, horizon and channel, equals the record that
       the rule gives from the exact arrivals of the flow's earlier descriptors. This
       covers the same-flow gaps of 1 to 5 descriptors, with other flows, bubbles and
       stalls between.
   * - Window
     - A descriptor is placed on the channel that holds its flow's horizon, or its
       arrival is no more than the window before that horizon, both taken from the exact
       record. This includes the follower of the hold rule.
   * - Undefined data
     - No read of a sequence word or window record that met a write of the same word
       is ever used.
   * - Depth and credit
     - Depth never exceeds the queue and credit never goes below zero.
   * - Group bound
     - Every group bound is at least the backlog of each of its channels.
   * - Deadlock
     - A descriptor in the pick stage never waits two cycles in a row while a channel of
       its group has credit, room and an open window, and no state is without a
       successor.
   * - Horizon channel
     - A descriptor of flow 0 in the pick stage never waits two cycles in a row while the
       channel that holds its flow's horizon in the exact record has credit and room.

Results
-------

.. list-table:: Model results, run model-4 (``model/murphi/run.sh`` on 2026-12-26, 4 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 349,298
     - 884,828
     - 8 s
     - pass
   * - Pipeline model, window 0
     - 1,924,911
     - 52,161,651
     - 206 s
     - pass
   * - Pipeline model, window 2 bytes
     - 1,014,210
     - 28,275,966
     - 115 s
     - pass

Times were taken with other jobs on the machine (a load of 9 to 14 on 15 cores) and vary
with the load. The pipeline model at a window of 0 took between 206 s and 257 s in runs
of the same model, so it has little margin to the limit. In the same run
``model/murphi/run.sh mutants`` caught 20 of the 21 mutants of its list and exited
non-zero for the one it missed.

.. list-table:: Mutants, run model-4
   :header-rows: 1

   * - Model
     - Change
     - Caught by
     - States, time
   * - Message
     - ``UNSENT_COUNTED`` (unsent bytes left out of the backlog)
     - Order
     - 62,250, 0 s
   * - Message
     - ``HORIZON_MAX`` (horizon replaced by every charge)
     - Order
     - 203,985, 2 s
   * - Message
     - ``LINE_BUSY`` (framer lets its line idle)
     - Order
     - 7,481, 1 s
   * - Message
     - ``SERVICE_ALLOWANCE`` (no allowance)
     - Order
     - 3,346, 0 s
   * - Message
     - Allowance of one wait (1 byte)
     - Order
     - 53,197, 0 s
   * - Message
     - ``HORIZON_CHANNEL_EXEMPT`` (holder masked by its horizon)
     - Horizon channel
     - 10, 0 s
   * - Message
     - Every channel whose backlog ends at or after the horizon less the allowance exempt
     - Order
     - 21,702, 0 s
   * - Message
     - The shallowest channels exempt
     - Order
     - 4,366, 0 s
   * - Message
     - Pick keeps the descriptor
     - Ownership
     - 7, 0 s
   * - Message
     - Credit not charged
     - Credit
     - 7, 0 s
   * - Pipeline
     - ``LIVE_BITS`` (credit and room registered at the mask stage)
     - Depth and credit
     - 171, 0 s
   * - Pipeline
     - ``SEQ_BYPASS``
     - Undefined data (sequence word)
     - 435, 0 s
   * - Pipeline
     - ``FORWARD_QUEUE_WRITE``
     - Window
     - 4,449, 0 s
   * - Pipeline
     - ``FORWARD_WRITE_REGISTER``
     - Undefined data (window record)
     - 1,538, 0 s
   * - Pipeline
     - ``HOLD_RULE``
     - Window
     - 5,508, 0 s
   * - Pipeline
     - ``STALL_REFRESH``, window 0
     - not caught
     - 1,924,911, 196 s, no error
   * - Pipeline
     - ``STALL_REFRESH``, window 2 bytes
     - No lost update
     - 361,782, 19 s
   * - Pipeline
     - ``RESULT_REFRESH``
     - Window
     - 832,464, 44 s
   * - Pipeline
     - ``WALK_RAISE``
     - Group bound
     - 57, 0 s
   * - Pipeline
     - ``HORIZON_CHANNEL_EXEMPT`` (holder masked by its horizon)
     - Horizon channel
     - 148,335, 3 s
   * - Pipeline
     - ``WRITE_REGISTER_CHANNEL`` (write register forwards the horizon with the stage's
       own channel)
     - Undefined data (window record)
     - 1,125, 0 s

The mutants of the allowance and of the exemption fail on the shortest sequences, at a
window of 0. Without the allowance, two 1-byte packets go to channels 0 and 1. Channel
0's line waits one byte time before its fetch while channel 1 fetches at once, so the
second packet arrives first and the modem skips the first. Exempting the shallowest
channel fails the same way, because channel 1 is exempted although the first packet is
on channel 0. Exempting by the backlog end frees an idle channel as soon as the channel
time reaches the horizon less the allowance, while the packet that set the horizon can
still start up to two service waits late. Without the exemption, the second 1-byte
packet finds every channel masked while channel 0 has room and credit.

The refresh of the mask stage is not shown at a window of 0. There the hold rule holds a
same-flow follower in the cycle its predecessor is picked, so the follower enters the
mask stage with the predecessor's record already forwarded, and the run without the
refresh reaches the same number of states as the design with no error. The entry stays
in the list as a miss beside the run at a window of 2 bytes, which catches it.

The list leaves out ``HOLD_PICKED`` and ``HOLD_PREVIOUS``, the two charge terms of the
reach. Flipped with the same edit and run with the same options, neither is caught in
either run. At a window of 2 bytes they end without error after 1,023,930 and 1,040,346
states. At a window of 0 each reaches the same 1,924,911 states as the design, because
nearly every follower is held whatever the reach. At a window of 2 bytes the one-byte
descriptors most likely cannot lift a channel far enough in the two edges that the terms
cover, so the model cannot show either term is needed. The terms are checked in the RTL
instead, by assertions that the reach covers every channel the predecessor can take and
that a follower let through lies within the window less the predecessor's length of each
of them. No present testbench run needs either term (record *Group bound register
stage*).

Decisions made while modelling
------------------------------

These points are not settled by the descriptor pipeline's description alone. The RTL
must follow them.

* A read stage that is held captures its address again on every edge, because the
  macro's read data is undefined one edge after the read. The held read can then meet
  a write of the same word, which the forwarding covers.
* The sequence number is written back once, on the edge on which the flow result moves
  to the mask stage. The bypass is taken by stage (flow result first, then mask), not
  by the age of the descriptor.
* Forwarding takes the queue-write stage first, then the write register, then the
  stage's own value. The queue-write stage already holds the maximum, so the newest
  match is also the largest.
* A descriptor held in the flow result or the mask stage takes the forwarded horizon
  again in every cycle it is held (counterexamples 1 and 2).
* The group bound recomputation writes the maximum of the recomputed value and the
  charge of the same cycle (counterexample 4). A walk that spans several cycles must
  also raise its running maximum with every charge to a channel of the group being
  walked.
* The hold check reads the group bound as sampled when the predecessor was masked,
  one edge behind the raises, so it adds the new backlog of the channels charged on
  the last two edges itself, for the channels that the predecessor can take.
* The credit and not-full bits at the pick are live, so the eligible set registered
  at the mask stage holds only the group, enable and window terms.
* The channel of the window record travels with the horizon through every stage and
  both forwarding sources. A descriptor leaving the read stage takes the write register
  exactly when its own read met that write, so a source that forwards the horizon
  without its channel leaves the channel undefined.
* Exempting the picked channel from the forwarded horizon, as the forwarded limit does,
  cannot open a channel the exact record masks. With a window shorter than the
  allowance, a pick that keeps the older horizon can only be on the channel that holds
  it, and with a window no shorter than the allowance the holder is never masked. Run
  as a mutant of the pipeline model (the queue-write source naming the picked channel
  as holder), the change passed at a window of 0 (2,012,121 states, 235 s, no error).
  At a window of 2 bytes only the exact record check caught it (856,104 states, 71 s),
  because the written-back record then names a channel that does not hold the
  horizon. It is not in the mutant list.

Counterexamples
---------------

Cycle numbers count from the edge on which the first descriptor is accepted (edge 0).
A credit return in cycle *n* means ``credit_valid`` high in the cycle before edge *n*.

1. Held flow result loses a horizon write
   Flow F is bonded on channels 0 and 1 with a 4,000-byte window, and flow G uses
   channel 1 alone. Channel 0 holds 8,000 bytes of backlog and has credit. Channel 1
   is empty with zero credit. The queue manager sends F (1,500 bytes) at edge 0,
   G (64 bytes) at edge 1 and F (1,500 bytes) at edge 2. A credit return of 2 for
   channel 1 follows in cycle 8. The first F goes to channel 0 with an arrival of
   about T + 9,500. G waits in the pick stage from cycle 4 until the credit is counted.
   The second F formed its flow result at edge 4, before the first F's write, and waits
   behind G. With forwarding only from the queue-write stage and the write register,
   both have passed when it reaches the mask stage, so it masks with the stale record,
   takes channel 1 and lands about 8,000 bytes ahead of the first F.
   The design must place the second F on channel 0, and F's ``WINDOW`` register must
   read at least the first F's arrival afterwards. The fix is the refresh rule above.

2. Stalled pick writes back a stale horizon
   Flow F is bonded on channels 0 and 1 with a 10,000-byte window. Channel 0 holds
   8,000 bytes of backlog and one credit, and channel 1 is empty with no credit. F is
   sent at edges 0 and 1 (1,500 bytes each), and channel 1 gets a credit return of 1
   in cycle 8. The first F takes channel 0. The window is wide enough that the group
   bound holds no channel, so the second F is not held and enters the mask stage
   without the first F's arrival. It then waits for credit until cycle 8. Without the
   refresh it writes back the maximum of its own stale horizon and its arrival on
   channel 1, so F's ``WINDOW`` register ends near T + 1,500 instead of T + 9,500, and
   a later F can be placed too early. The design must leave the record at or above the
   first F's arrival. Both descriptors of F are offered against ``desc_group_ready``,
   which the group-ready rule forbids, since no channel of the group has 8 credits. The
   design handles them all the same.

3. A framer that lets its line idle breaks the window
   This case comes from the message model. Flow F is bonded on channels A and B. F's
   packet n goes to channel A with estimated arrival T + lag + L, and packet n+1 goes to
   idle channel B just inside the window. If channel A's framer then leaves its line
   idle while packet n is queued (it sends no header request, or its token bucket is
   negative), packet n arrives later than its estimate by the idle time. Once that
   exceeds the window, the modem skips packet n. The arrival estimate is a lower bound
   on the arrival, and the service allowance covers the rest only while every channel's
   line waits no longer than the header builder's service before each packet. The
   specification must require that every channel of a bonding group has a token rate
   of at least the line rate and a framer that keeps a header request outstanding at
   all times and takes every header at once. Otherwise the window is not guaranteed. A testbench framer must
   therefore request without gaps in the window tests.

4. Group bound recomputation drops a same-cycle charge
   When the recomputation of group g writes its result in the cycle in which a channel
   of g is charged, the charge's raise is overwritten by the older maximum, and the
   bound falls below that channel's backlog. A later follower is then not held when it
   must be. No port sequence selects the cycle of the walk, so this case is covered by
   an RTL assertion that every group bound is at least the backlog of each channel in
   its group, checked through the random traffic tests. The fix is the maximum rule
   above.

5. Bytes fetched by a framer but not sent
   The message model confirms the case of the framer's unsent bytes. Without the
   ``unsent`` count, a channel whose framer has fetched packets ahead looks idle, the
   next packet of the flow is placed on it, and the modem skips a hole. With the count
   in the backlog no error is reachable.

The hold rule, the sequence bypass, both forwarding sources, the live credit and
not-full bits, the refresh of the mask stage and the channel that travels with the
horizon are each needed. With any one of them removed, one of the two runs of the
pipeline model finds a failing sequence within 60 s.
