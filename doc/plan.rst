=========================
Keelson-DBD specification
=========================

Keelson-DBD is the downstream channel-bonding distributor and sequencer of the
CMTS MAC chip. It takes packet descriptors from the queue manager at up to one
per core cycle, gives each packet the next sequence number of its flow, places
it on the shallowest queue of its bonding group that the cable modem's
resequencing window allows, and later returns a finished DOCSIS MAC header for
the packet when a framer asks for one, paced by per-channel token buckets. The
block drives two RF ports of ``CHANNELS/2`` SC-QAM channels each at 55.6 Mbps
per channel. ``CHANNELS`` is 32, which gives 16 channels a port and
32 x 55.6 Mbps = 1.78 Gbps in all.

The block is one flat level (``dbd``, top module ``dbd_top``) in
sky130_fd_sc_hd with 14 SRAM macros, a 104 MHz core clock and a 25 MHz
register ring clock. Everything that you can see at the pins, including every
register, is given in *Keelson-DBD ports and registers*. This document gives
the design behind it.

A figure that names a run was measured in that run. The runs are synth-3
(commit 0668caa, 32 channels), the channel trials of commit 524ed6d and the
first placed run (commit 94c62a7). Their records are *First synthesis at full
size*, *Channel count from trial synthesis* and *First placement*. Every other
figure is derived here by hand from the PDK's Liberty and LEF views, the RTL
and the specification's targets, and is an estimate. Any figure that rests on
the SRAM macros' timing or power uses their typical-only Liberty.

Data flow
=========

A descriptor (flow, buffer handle, length) enters on the west edge. The flow
stage reads the flow's context from two SRAM words (identity and sequence),
and the skew tracker reads the flow's window record in the same cycle. One
cycle later the group mask and the window mask give the set of channels that
may take the packet. The distributor of the group's RF port picks the
shallowest of them and charges it, and the queue writes the entry into the
descriptor macros on the east side of the floor.

A framer asks for a header by channel on the east edge. The header builder
pops the channel's oldest entry once the channel has an outstanding request, a
written entry and a bucket that is not negative. It reads the flow's identity
word, builds the MAC header with the DS EHDR and the HCS, and sends it with the
buffer handle. The dequeue is reported back to the distributor, which keeps
each channel's depth, credit and backlog, and to the token bucket.

The register ring enters on the south edge at 25 MHz. The ring node turns
frames addressed to this block into register requests, which cross into the
core clock through a four-phase handshake.

Units
=====

Every module sits in its own file. SRAMs, clock gates and synchronizers are
used only through the wrappers listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Unit
     - Clock
     - Job
   * - ``dbd_ingress``
     - core
     - Ingress register and one spare entry, so that ``desc_ready`` is a
       register output. Inserts one empty pipeline slot when a register
       access or the scrub asks for a port-0 cycle.
   * - ``dbd_flow_stage``
     - core
     - Reads flow words A and B, numbers the packet with a same-flow bypass,
       writes the sequence number back. Sweeps the four word A and word B
       macros to zero after a core reset. Serves the header builder's word A
       read.
   * - ``dbd_skew_tracker``
     - core
     - Channel time, window record read and write-back with forwarding, the
       window limits of the mask stage, the skid register, the pick-stage
       descriptor and its recheck, window scrub, sweep of the two window
       macros.
   * - ``dbd_distributor`` (two copies)
     - core
     - Depth, credit, ``lag`` and ``unsent`` of the channels of one RF port,
       the eligible set and hold bits, the select-and-charge loop, the group
       bounds and their walk, and ``desc_group_ready`` of the port's groups.
   * - ``dbd_queue``
     - core
     - Head and tail pointers and the ready flag of every channel, queue
       writes and reads on the eight descriptor macros.
   * - ``dbd_token_bucket``
     - core
     - One bucket per channel in 2^-16 byte units.
   * - ``dbd_header_builder``
     - core
     - Request counters, eligibility register, round-robin service arbiter,
       header assembly and HCS, four-entry header buffer and header register.
   * - ``dbd_regs``
     - core
     - Configuration and status registers, event counters, indirect access to
       every SRAM.
   * - ``dbd_ring_node``
     - ring
     - Frame receive, forwarding, response insertion with its three-word
       buffer.
   * - ``dbd_ring_cdc``
     - both
     - Four-phase request and acknowledge between the ring node and
       ``dbd_regs``, with held request and response words.
   * - ``dbd_sram_512x32``, ``dbd_sram_256x32``
     - core
     - Wrappers of the two macros (instance ``u_macro``).
   * - ``dbd_clock_gate``
     - any
     - Wrapper of ``sky130_fd_sc_hd__sdlclkp_1``, test enable on ``scan_en``.
   * - ``dbd_sync``, ``dbd_reset_sync``
     - any
     - Two-flop level synchronizer with a reset value, and the reset
       synchronizer (asynchronous assertion, two-flop release, bypassed by
       ``test_mode``).

Channels and groups
===================

The channel count is the top parameter ``CHANNELS``, even and from 24 to 64.
Each RF port has ``PORT_CHANNELS = CHANNELS/2`` channels. A channel number is
always 6 bits, with bit 5 the RF port and bits 4:0 the index within the port.
Channel ``c`` exists when ``c[4:0]`` is below ``PORT_CHANNELS``. A channel that
does not exist is never picked and holds no state.

``CHANNELS`` is 32. Trial synthesis put 81,022 cells at 32 channels and 78,560
at 30, and 32 is the nearest to the 80,000-cell estimate (channel trials,
commit 524ed6d). A channel costs about 1,430 cells there, and about 35,000
cells do not depend on the channel count.

There are 64 bonding groups. Group ``g`` belongs to RF port ``g[5]``, and bit
``i`` of ``GROUP_MASK[g]`` puts channel ``{g[5], i}`` in the group. Only the
``PORT_CHANNELS`` low bits are stored.

Descriptor pipeline
===================

Edges are counted from the edge at which a descriptor is accepted. Every SRAM
captures its address at a rising edge and returns data after the following
falling edge, so a read captured at edge *e* is used by logic that registers
at edge *e+1*.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Stage
     - Work
   * - 0
     - accept
     - ``desc_valid`` and ``desc_ready`` both high. The descriptor enters the
       ingress register, or the spare entry when the register is held.
   * - 1
     - context read
     - Word A, word B and the window record of the flow are captured on port 1
       of their macros (bank ``flow[9]``, address ``flow[8:0]``).
   * - 2
     - flow result
     - The sequence number, the 6-bit group, the valid bit, the window plus
       the length, and the horizon are registered, each with its bypass or
       forwarding.
   * - 3
     - mask
     - The descriptor leaves the flow-result stage, and its sequence number
       plus one is written on port 0 of word B (byte mask 0011). The eligible
       set (in the group mask, enabled, not masked by the window), the group
       bound, window and length for the hold check, and the hold request of a
       same-flow follower are registered, and the descriptor enters the pick
       stage.
   * - 4
     - pick and charge
     - The shallowest eligible channel is picked and its depth, credit and
       ``lag`` are charged. The queue entry and channel are registered
       (``enq_valid``).
   * - 5
     - queue write
     - The entry is written on port 0 of the channel's two queue macros, the
       tail advances and the channel's ready flag is set. The new horizon is
       registered in the write-back register.
   * - 6
     - window write-back
     - The write-back register is written on port 0 of the window record.

Acceptance to queue write takes 5 cycles, within the specification's 6. The
window write-back leaves from a register one edge after the queue write,
because the maximum of the horizon and the arrival does not fit before the
macro's input setup. That register is also a forwarding source.

Stall
-----

When the pick finds no eligible channel the descriptor waits in the pick
stage. The descriptor behind it leaves the flow-result stage into the skid
register at edge 3 as usual, so its sequence write-back still takes place,
and the ingress, context-read and flow-result stages then hold. In the next
cycle the waiting descriptor picks once more from the same set, and from that
cycle on it forms its eligible set again every cycle from its own registers,
with the current group mask, channel enables and window limits. A change of
its mask therefore reaches the pick two cycles after the failed pick at the
earliest. The pick ANDs the live credit and room bits, which count at once. A
``GROUP_MASK`` or ``CH_CONFIG`` write, a dequeue, a credit return or the drain
of ``lag`` can therefore release it. The waiting descriptor also takes the
mask logic in the cycle of its pick, so the skid descriptor enters the pick
stage one cycle after that pick, and each descriptor behind it enters at the
pick of the one ahead as usual. After a hold, the descriptor behind enters the
pick stage at the held descriptor's pick.

A held context-read stage captures its address on port 1 again at every edge,
because the macro's read data is valid for one cycle only. A held flow-result,
skid or pick stage takes the horizon from the write-back register again in
every cycle in which that register holds its flow. No held stage repeats an
SRAM write-back, so port 0 of word B and of the window records is free while
the pipeline stalls.

Discard
-------

A descriptor whose word A has valid = 0 leaves the pick stage in its first
cycle there without a pick. It is not queued, charges nothing, needs no
eligible channel and writes no horizon, but its sequence write-back (stored
value plus one) has already taken place at edge 3. It is counted in
``DISCARDED``.

Sequence bypass
---------------

The write-back at edge 3 meets the context reads of the younger descriptors on
word B. A port-1 read and a port-0 write of one address at one edge return
undefined data, and a read captured before a write has no part of it. The
flow-result stage therefore takes the sequence number from, newest first:

1. the descriptor of the same flow in the flow-result stage, plus one (its
   write-back is on this edge),
2. a register that holds the last word B write in full (the write captured at
   the same edge as this read), which also covers a register write to word B,
3. the macro's read data.

A second register of the last word A register write covers the group and
valid bit in the same way.

Select and charge
=================

Each distributor keeps, for each channel of its RF port:

* depth 0 to 16, as a binary count and as a one-hot level 0 to 15 (a full
  channel at 16 sits at no level)
* credit, 8 bits, with a registered "not zero" bit
* ``lag``, 20 bits saturating, the bytes queued plus the bytes dequeued and not
  yet sent on the line
* ``unsent``, 20 bits saturating, the bytes dequeued and not yet sent

The pick ANDs the registered eligible set with the live "credit not zero"
bits, which the charge itself updates, and a full channel sits at no level,
so the level terms stand for room. The registered set was formed a cycle
before the previous pick charged, and without the live bits two back-to-back
descriptors could both take a channel's last credit or last slot. The lowest
level that is not empty is found, and within it the lowest channel index is
taken. The charge adds one to depth, takes one from credit and adds the
length to ``lag`` of that channel in the same cycle, and the next pick reads
the updated flops. The pick register holds the picked channel and its new
``lag``, and a second register keeps both for one more edge for the hold
check (see Group bound and hold rule).

Every input to a channel's next state, other than the one-hot pick itself, is
computed in parallel with the pick from registered values (``lag`` plus
length, depth plus and minus one, the shifted level vector). Dequeues arrive
from the header builder through a register. Credit returns are registered
inside the distributor, so a return is added one cycle after it is taken, and
a ``CH_CREDIT`` load wins over a return and a charge of the same cycle. Line
drain arrives as the channel-time byte tick. Each flop has one update per cycle
that combines every event of that cycle. The rules for events that meet in one
cycle are in *Keelson-DBD ports and registers*, section Simultaneous events.

Skew tracker
============

Channel time
------------

The channel time ``T`` is a 32-bit byte count with a 16-bit fraction. Every
core cycle the fraction gains ``LINE_RATE`` (reset value 4380), and each
carry is a byte tick that adds one to ``T``. At 104 MHz, 4380/65536 bytes per
cycle is 55.6 Mbps. The sum of the fraction and the rate is held in a
register, so the tick that every channel's drain waits on leaves a flop, and
a ``LINE_RATE`` write reaches the tick one cycle later. A ``CHANNEL_TIME``
write loads ``T``, clears the fraction and drops the tick of that cycle. A
core reset clears ``T`` and sets the register to the fraction 0 with the reset
rate already added. The register first advances at the third core edge after
``core_rst_n`` rises, behind the reset synchronizer, and ``T`` takes its first
byte tick when the fraction first carries (at the reset rate it reads 1 from
the 17th edge).

On each byte tick every channel whose ``unsent`` is not zero takes one from
``unsent`` and one from ``lag``, so ``T + lag`` stays constant while a channel
drains and grows while its line idles.

Window mask
-----------

For a packet of length ``L`` the arrival estimate of channel ``c`` is
``A = T + lag_c + L``, the earliest end of the packet on that channel's line.
With the flow's horizon ``H`` (the latest arrival of its packets so far) and
window ``W`` from word B, channel ``c`` is masked when ``A < H - W``. The flow
result already holds ``W + L``, so the mask stage forms one limit
``H - T - W - L``, clamped to 0 and 2^20, and the distributors mask every
channel whose ``lag`` is below it, except the channel that holds the horizon
(see below). The limits are formed separately for each
possible mask source (the pick-stage descriptor, the skid register and the
flow result) from their own registers, and the source is selected last. The
second limit, from the arrival of a same-flow descriptor charged on the last
edge (section Forwarding), is formed in each distributor from the pick
registers of both RF ports, the selected source's offset and the gap that the
skew tracker registered at the charge, because the picked ``lag`` is late and
a trip through the skew tracker and back does not fit the cycle.

At the charge the new horizon is ``max(H, A_picked + S)``, compared relative
to ``T``, where ``A_picked`` uses ``T`` of the charge edge and the picked
channel's ``lag`` before the charge, and ``S`` is the service allowance (see
Window guarantee). If ``H`` was expired the new horizon is ``A_picked + S``.
When ``A_picked + S`` replaces the horizon, the picked channel becomes the
channel that holds it. Otherwise the record keeps its channel, also when the
two are equal. Both are written to the window record at edge 6.

The channel that holds a flow's horizon is never masked by that horizon for
the flow's later packets. The forwarded limit of a same-flow descriptor charged
on the last edge likewise leaves out that descriptor's own channel. Every other
channel of the group keeps the whole limit, allowance included. A packet that
is placed behind the one that set the horizon leaves the line after it, so
the exemption cannot take it outside the window (see Window guarantee).

Horizons are byte times modulo 2^26, so ``H - T`` is the 26-bit difference of
``H`` and the low 26 bits of ``T``, read as a signed number. A horizon with
``H - T`` above 2^19 is expired and masks nothing. A live horizon is never that far ahead, because with ``CH_RATE`` at
most ``LINE_RATE`` a channel's ``lag`` is at most 16 entries of 16,383 bytes
plus a full bucket of 65,535 bytes plus one packet, 344,046 bytes, and the
horizon adds at most one more packet and the allowance (362,510 bytes against
524,288).

Because the channel that holds the horizon is never masked for the flow, a
window stall ends when that channel, or another unmasked one, has room and
credit, whatever the packet's length and window.

Window guarantee
----------------

The estimate is a lower bound, because a line never sends faster than
``LINE_RATE``. A packet arrives later than its estimate when its line waits
for the packet's header. The header builder serves a channel that stays
eligible at least once in ``2 x CHANNELS`` cycles (section Header service),
and the header leaves 5 cycles after the pick. A packet charged behind ``k``
entries of its channel (``k`` at most 15, since a full channel is never
picked) therefore starts on its line at most ``2 x CHANNELS x (k + 1) + 5``
cycles later than its estimate assumes, which is less than
``32 x (CHANNELS + 1)`` cycles.

Every arrival that can become a horizon, at the charge and when forwarded to a
follower, carries the service allowance ``S``, which is that time in bytes of
line time, rounded up, plus one byte for the whole-byte steps of ``T``:

* ``S = ceil(LINE_RATE x (CHANNELS + 1) / 2048) + 1`` while ``LINE_RATE`` is
  above 0, and
* ``S = 0`` while ``LINE_RATE`` is 0.

``S`` is a register that follows ``LINE_RATE`` one cycle after a write. After
reset it is 72 bytes at ``CHANNELS`` = 32 (10.4 us at 55.6 Mbps) and 141 bytes
at ``CHANNELS`` = 64.

A later packet ``F`` of a flow then arrives at most ``W`` before any earlier
packet ``Q``. On a channel that does not hold the horizon, ``F`` is placed only
where its estimate is at least ``H - W``, ``H`` is at least ``Q``'s estimate
plus ``S``, ``Q`` arrives by its estimate plus ``S``, and ``F`` arrives no
earlier than its estimate.

On the channel that holds the horizon, ``F`` is queued behind the packet ``P``
that set it and arrives after ``P``, no earlier than ``A_P + L_F``. A packet
placed before ``P`` arrives by the horizon ``H'`` that ``P`` found, and ``P``
was placed where its estimate was at least ``H' - W``, so that packet arrives
at most ``W`` after ``P``. When ``P`` was itself placed on the channel of
``H'``, the same holds packet by packet. A packet placed on another channel
after ``P`` without raising the horizon had an estimate of at least
``H - W = A_P + S - W`` and of at most ``A_P``, which needs ``W`` of at least
``S``. It arrives by ``H``, at most ``S - L_F`` after ``F``.

This holds at every constant line rate and packet length under four rules
outside the block:

* every channel of a bonding group has a token rate (``CH_RATE``) of at least
  the line rate (``LINE_RATE``),
* its framer keeps a header request outstanding at all times, so it has room
  for one more packet while its line sends,
* the framers take every header in the cycle in which it is offered
  (``hdr_ready`` held at 1), so that no header slot stays taken, and
* each framer starts a packet on its line a fixed time after it takes the
  header, or as soon as the packet before it ends, with the same fixed time
  on every channel of the group.

Together with the rule that ``CH_RATE`` is at most ``LINE_RATE``, every channel
of a bonding group runs at exactly ``LINE_RATE``. ``LINE_RATE`` and
``CHANNEL_TIME`` are written only before traffic starts (*Keelson-DBD ports
and registers*, section Software rules), because a live horizon keeps the
allowance and the channel time of its charge. A line that idles with a
packet queued for any other reason delays that packet past its estimate plus
``S``, and once the delay passes the window the modem skips it
(counterexample 3 of the models). The allowance narrows the spread that a
window allows by ``S``, so a window of ``W`` bytes spreads a flow over channels
whose estimates lie within ``W - S`` of each other.

Forwarding
----------

The window record is read at edge 1 and written at edge 6, so a descriptor can
read a record that four older descriptors of the same flow have still to
write. The horizon reaches it from these places:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Older descriptor of the flow
     - Source
   * - Written at edge 1 or before
     - The macro, or at edge 1 itself a register of the last record written
       on port 0 (pipeline, register access or scrub), because the macro
       leaves that read undefined.
   * - In the write-back register at edge 2
     - Taken when the flow result is registered.
   * - Charged at edge 2 or later while the descriptor waits
     - Taken from the write-back register in every cycle that the flow
       result, skid or pick stage holds the descriptor.
   * - Charged on the edge before the mask is formed
     - A second window limit from that descriptor's exact arrival, used
       together with the first.
   * - In the pick stage while the mask is formed
     - The hold rule below.

When the write-back register holds the same flow, the mask and the new
horizon use it in place of the stage's own copy. Each written horizon is the
maximum over all older descriptors of the flow, so the newest match is also
the largest. The channel that holds the horizon is taken from the same source
as the horizon in every case.

Group bound and hold rule
-------------------------

The mask of a descriptor is formed at edge 3, in the same cycle in which an
older descriptor is still being picked. When both belong to one flow the
follower cannot see its predecessor's arrival. Each group ``g`` therefore keeps
a bound ``LB_g``, which in every cycle *n* is at least ``lag_c`` of cycle
*n-1* for every channel ``c`` in ``GROUP_MASK[g]``. Each distributor keeps a
port bound ``LB_port`` in the same way over every channel of its RF port.

* Every charge of channel ``c`` raises ``LB_g`` to ``max(LB_g, lag_c + L)`` for
  each group whose mask holds ``c``, and ``LB_port`` in the same way, one edge
  after the charge.
* A walk measures one group at a time, one channel a cycle, and installs the
  exact maximum ``PORT_CHANNELS + 1`` cycles after it started the group. The
  same walk measures ``LB_port`` over every channel of the port and installs it
  at the same time. Both fold in every charge during the walk, including a
  charge in the cycle of the install, so no bound falls below a current
  ``lag``. Each distributor walks its 32 groups in turn, 544 cycles a round at
  16 channels a port (``CHANNELS`` = 32) and 1,056 at 32 a port. The walk's
  phase is free. Except from a ``GROUP_MASK[g]`` write to the next install of
  ``g``, ``LB_g`` lies between the largest ``lag`` of the group's channels in
  the cycle before and that value plus the byte ticks since the start of the
  walk that last installed it, which lies less than
  ``33 x (PORT_CHANNELS + 1)`` cycles back.
* The new mask of a ``GROUP_MASK[g]`` write is visible from the edge of the
  write. One edge later ``LB_g`` is loaded with the value that ``LB_port``
  takes on that edge, ``max(LB_port, lag_c + L)`` when a charge raises it
  there, because only the port bound covers the new members and the old mask
  may have kept the raise out of ``LB_g``. The load takes the place of a walk
  install in the same cycle. A walk of ``g`` that has started by the edge of
  the write is dropped, because it would install a maximum over the old mask.
  The walk next installs ``g`` at most ``33 x (PORT_CHANNELS + 1)`` cycles
  later (561 cycles at 16 channels a port and 1,089 at 32 a port).

When the mask stage takes a descriptor F whose predecessor P of the same flow
(with valid word A) is being picked in the same cycle, it checks whether P can
mask F. The check is formed from registers only, so it does not wait on the
choice of the mask source, and its result is registered as the hold request.
The check is made only in the cycle right after a cycle in which P formed its
mask. A P that waits for credit or room forms its mask again in every cycle
after its first failed pick, its pick cycle included. A P that was held itself
forms its mask again in its hold cycle only. F stays in the mask stage
meanwhile, and a check made in a cycle that P does not leave is not used. F
is therefore taken at the pick of a held P and is checked. When P picks in a
cycle in which it formed its mask again, as a P that waited does, F is taken
one cycle later, when P's arrival is forwarded, and needs no check. The check
takes the terms below, where ``U`` is the largest ``lag`` that P can pick.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term
     - Value
   * - Bound ``LB``
     - ``LB_g`` of P's group as registered in the cycle before the check, in
       which P formed its mask, or ``LB_port`` if that cycle lies between a
       ``GROUP_MASK[g]`` write and the load of ``LB_g``. It misses the charges
       of the last two edges.
   * - Charge of the last edge
     - The new ``lag`` of the channel charged at the edge that starts the
       cycle, if P's eligible set holds that channel
   * - Charge of the edge before
     - The new ``lag`` of the channel charged one edge earlier, if P's
       eligible set holds that channel
   * - ``U``
     - The largest of the three
   * - ``W`` and ``L1``
     - P's window and length, registered when P was masked

The check marks every enabled channel ``c`` of the group with
``lag_c + W < U + L1 + S``, where ``S`` is the service allowance. Each mark is
the OR of three compares, one for each term of ``U``, so no step needs a
maximum over many channels in one cycle.

F is held whenever a channel is marked. A held follower enters the pick stage
but skips its pick for one cycle (counted in ``HELD``). In that cycle it forms
its mask again with P's exact arrival, forwarded from the charge, and it picks
in the next cycle from its whole window mask, which is the exact choice one
cycle late. A follower that is not held keeps every channel of its window
mask.

P cannot mask F on a channel that is not marked. Such a channel has
``lag_c + W`` of at least ``U + L1 + S``. P picks a channel whose ``lag`` is at
most ``U``, so P's arrival with its allowance is ``T + U + L1 + S`` or earlier,
and F's arrival on ``c`` is ``T + lag_c + L_F`` (``L_F`` is F's length, at
least 1), which is later than that less ``W`` even when ``T`` steps at P's
charge. F picks one cycle after the check, and neither
the drain nor P's charge lowers ``T + lag_c``.

The marks are conservative. A bound can lie above every current ``lag``, the
marks leave out F's own length, and they do not leave out the channel that P
will pick, which P's arrival never masks for F. A channel can therefore be
marked that P cannot mask. The check takes P's window for F as well. The two differ only after a
``FLOW_B`` write while the flow's descriptors are in flight, which the
software rules avoid (*Keelson-DBD ports and registers*, section Software
rules). The check takes ``S`` as registered when P was masked, which differs
from the ``S`` of P's charge only within two cycles of a ``LINE_RATE`` write.

Nothing is marked while every enabled channel of F's group has ``lag_c + W``
of at least ``U + L1 + S``. After a ``GROUP_MASK`` write ``U`` starts from the
port bound until the walk measures the group. In a burst of equal lengths
``L`` whose group lags lie within one packet of each other, ``U`` takes in the
charge of P's predecessor and lies at most ``L + E`` above every channel,
where ``E`` is the drain of ``33 x (PORT_CHANNELS + 1)`` cycles since the walk
that last installed the bound (38 bytes at the reset rate with 16 channels a
port, 0 while ``LINE_RATE`` is 0). Nothing is marked when ``W`` is at least
``2 x L + S + E``. With a smaller window
every follower of such a burst can be held, and the burst then takes two
cycles for each descriptor after the first (see Throughput and stall bound).

While channel time stands still (``LINE_RATE`` = 0) no bound lies above a
current ``lag`` once the walk has measured its group. ``U`` is then the
largest ``lag`` in the group before P's charge, unless a channel of the group
outside P's eligible set was charged on one of the two edges before P's pick.

Expiry and scrub
----------------

A horizon wraps every 2^26 bytes, 9.65 s at 55.6 Mbps. A record that is left
alone long enough would look ahead of ``T`` again and mask channels. A
background scrub walks all 1,024 window records and rewrites a record with
``T - H`` (signed 26-bit) above 2^20 to horizon ``T - 2^20`` and channel 0. A
record is harmless while it is between 2^20 and 2^26 - 2^19 bytes behind
``T``, because more than 2^25 behind it reads as more than 2^19 ahead, which
is expired. That lasts 65,536,000 bytes, 9.43 s at 55.6 Mbps and 0.63 s at
the highest ``LINE_RATE`` of 65,535, so a full pass must finish well inside
0.63 s.

The scrub reads a record on port 0 of its window macro in a free cycle (no
sweep, write-back or register access), registers it, checks it, and if it
must be clamped writes it in a later free cycle. It drops the write, and takes
the record again on its next pass, when a write-back or a register write
reaches the record between the read and the write. A context read captured at
the edge of the scrub write takes the clamped value from the register of the
last written record.

When a record has made no progress for 4,096 cycles the scrub asks the
ingress for empty slots, one at a time, until the record is done. An empty
slot frees port 0 of the window records within 13 cycles. A record therefore
takes at most 4,096 + 13 cycles for its read and 13 more plus two for its
write, 4,124 cycles in all. The pass bound for checking allows 4,109 cycles
for each of a record's two accesses, so a pass takes at most
2,048 x 4,109 = 8,415,232 cycles, 80.9 ms.

Memories
========

All fourteen macros are dual-port sky130 SRAMs. Port 0 reads and writes, port 1
only reads. Both ports of every macro are clocked by ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Memory
     - Macro and instances
     - Port 0
     - Port 1
   * - Flow word A (identity)
     - sky130_sram_2kbyte_1rw1r_32x512_8, ``u_flow_a0`` (flows 0 to 511),
       ``u_flow_a1`` (512 to 1,023)
     - sweep, header builder read, register access
     - context read
   * - Flow word B (sequence)
     - sky130_sram_2kbyte_1rw1r_32x512_8, ``u_flow_b0``, ``u_flow_b1``
     - sweep, sequence write-back, register access
     - context read
   * - Window record
     - sky130_sram_2kbyte_1rw1r_32x512_8, ``u_window0``, ``u_window1``
     - sweep, horizon write-back, register access, scrub
     - context read
   * - Descriptor queue
     - sky130_sram_1kbyte_1rw1r_32x256_8, ``u_queue_p{port}_b{bank}_w{word}``
       (8)
     - queue write, register access
     - header builder read

Port-0 users of a macro are served in the order of the table. A register
access never forces a cycle. Against the header builder on word A it waits
at most one cycle, because the builder reads word A at most every other
cycle. Against the pipeline on word B, a window record or a queue it asks the
ingress for an empty slot, which frees the port within 13 cycles. A register
write to a queue word also waits while the header builder pops that word's
channel. A register access to a flow or window macro waits until the sweep is
done.

.. list-table:: Flow word A
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - DSID
     - downstream service identifier, copied into the DS EHDR
   * - 22:20
     - priority
     - traffic priority, copied into the DS EHDR
   * - 28:23
     - group
     - bonding group, 0 to 63 (group ``g`` belongs to RF port ``g[5]``)
   * - 29
     - SCC
     - sequence change count
   * - 30
     - valid
     - 0 discards every descriptor of the flow
   * - 31
     - 0
     - unused, stored and read back as written

.. list-table:: Flow word B and window record
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - B 15:0
     - sequence
     - sequence number of the flow's next packet
   * - B 31:16
     - window
     - resequencing window ``W`` in bytes
   * - window 25:0
     - horizon
     - ``H``, channel time in bytes modulo 2^26
   * - window 31:26
     - channel
     - the channel that holds the horizon, numbered as in the channel
       registers (port in bit 31)

.. list-table:: Queue entry (64 bits over two macros)
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - 63:40
     - handle
     - buffer handle
   * - 39:26
     - length
     - packet length in bytes
   * - 25:10
     - sequence
     - packet sequence number
   * - 9:0
     - flow
     - flow number

The word-0 macro holds entry bits 31:0 and the word-1 macro bits 63:32. Within
an RF port, channel index ``i`` is in bank ``i[0]`` at macro address
``{i[4:1], slot[3:0]}``, with 16 slots per channel. Even and odd channels share
the load, and every macro holds queues at any ``CHANNELS`` from 24 to 64. At 32
channels each macro holds 8 channels and is half used.

Group masks, group bounds, channel configuration (enable, token rate, bucket
depth) and channel state (depth, credit, ``lag``, ``unsent``, tokens, head and
tail, request count) are flops.

After a core reset the flow stage and the skew tracker write zero to all 512
addresses of the six flow macros on port 0, one address per cycle (512
cycles), and then set ``sweep_done``.

Header service
==============

A channel is eligible for service when it has an outstanding request, a
written entry and tokens of at least zero, and is not being served. The
eligibility is a register. A request enters it one edge after the request is
taken, and the queue's ready flag, which is set at the queue-write edge,
enters it one edge later. A round-robin arbiter picks at most one channel
every other cycle, starting after the last winner, and only while one of the
five header slots (four buffer entries and the header register) is free.

The pick is registered at edge *p* and pops the entry on port 1 of the queue
macros at edge *p+1*. The dequeue pulse updates depth, ``unsent`` and tokens at
edge *p+3*. Word A is read at edge *p+3*, the header is assembled at edge
*p+4*, and ``hdr_valid`` rises at edge *p+5* when the header register is free.
A channel is left out of the pick from its pick until one cycle after its
dequeue pulse, so that tokens, depth and requests are current when it next
competes. Its picks are therefore at least 5 cycles apart. A channel that stays
eligible is picked again at most ``2 x CHANNELS`` cycles after its previous
pick, because each other channel is picked at most once in between.

For a descriptor accepted at edge *t*, the queue write is at edge *t+5*, the
eligibility register can show the channel at edge *t+6*, the earliest pick is
registered at edge *t+7*, and ``hdr_valid`` rises at edge *t+12* at the
earliest.

Header format
=============

The header builder returns FC (0x01, a packet PDU with an extended header),
MAC_PARM (6, the extended header length), LEN (packet length plus 6), the DS
EHDR with EH_TYPE 8 and EH_LEN 5 (traffic priority, SCC, DSID and the 16-bit
packet sequence number), then the HCS, low byte first, followed by the 24-bit
buffer handle.
Priority, SCC and DSID are read from word A when the entry is dequeued, and the
sequence number comes from the queue entry. The HCS is CRC-16/X-25 over the
ten header bytes before it. The builder computes each HCS bit as one XOR tree
over the 80 header bits, so the CRC costs one stage without a bytewise loop.
The bit layout of ``hdr_data`` is given in *Keelson-DBD ports and registers*,
section Header link.

Register ring
=============

A ring frame is four 16-bit words on consecutive ``ring_clk`` cycles. The node
takes a request addressed to ``RING_NODE`` when it is idle, and forwards every
other frame one cycle later. The response is sent only in a slot that would
otherwise be empty, after an input cycle with ``ring_in_valid`` low and with
nothing waiting to be forwarded. Words that arrive while the four response
words go out are kept in a three-word buffer and leave in order after it. At
most three can arrive, because the response starts only after an idle input
cycle, so forwarding latency is at most 4 ring cycles. The frame format is
given in *Keelson-DBD ports and registers*, section Register ring.

.. include:: models.rst

Clocks and crossings
====================

``core_clk`` (9.615 ns) and ``ring_clk`` (40 ns) are asynchronous to each
other. The only paths between them are in ``dbd_ring_cdc``.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - Direction
     - Treatment
   * - request level
     - ring to core
     - two-flop ``dbd_sync``, reset value 0
   * - acknowledge level
     - core to ring
     - two-flop ``dbd_sync``, reset value 1
   * - request words (write, address, data)
     - ring to core
     - held registers without reset, loaded with the request level and
       sampled only after the synchronized request is seen
   * - response words (status, data)
     - core to ring
     - held registers without reset, loaded with the acknowledge and sampled
       only after the synchronized acknowledge is seen
   * - ``core_rst_n``, ``ring_rst_n``
     - pin to domain
     - ``dbd_reset_sync`` in each domain

The held words are stable for at least two periods of the sampling clock
before they are sampled, so their paths are constrained to a maximum delay of
one core period (9.615 ns) each way instead of being timed as synchronous
paths. The level paths into the first synchronizer stage get the same bound.
In ``shift`` the four bounds are 40 ns, and each has a hold false path on the
same points. Neither mode declares clock groups, so a path between the two
clocks that none of these exceptions names is timed as a synchronous path.

Core clock tree
---------------

``core_clk`` enters the south edge under the middle region and clocks every
register outside the ring domain, the 151 clock gates and the 28 clock pins of
the SRAMs. The tree is planned as a trunk with regional trees below it. A root buffer at the pin
drives a spine to a hub at the centre of the middle region. From the hub one
run goes to the centre of the registers of each region (flow region, middle
region, queue region with the header strip), with a ``clkbuf_16`` at each
planned spacing on met3 and met4. Trunk nets are routed at twice the width and
spacing. Below each run a regional tree clusters the sinks.

The registers of the select-and-charge loop (distributors, group masks, depth,
credit and backlog state) take a branch of their own, so that the loop's
launch and capture registers share the trunk and the top of that branch. With
the branches balanced by this structure the tree builder needs no skew bound,
which would make it pad short branches with chains of buffers. Each SRAM clock pin hangs one or two levels
above its leaf for the half-period read paths (section SRAM read and use). The
core reset's second stage hangs two levels above its leaf: it sits by the reset
pin on the south edge and launches the recovery paths to every core register,
the longest wires of the design.

A clock gate is balanced by hanging it as many levels above its registers'
leaves as its own tree is deep. A gate whose registers spread over several
regions needs a deep tree behind it, and every other register of its branch
then waits for it. Keep the registers of one gate in one region, or give each
region its own gate, to keep the tree within the targets below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ``core_clk`` at ss (section Clock tree budget)
     - Target
   * - Latency to the registers
     - 3.1 ns
   * - Cell levels from the pin to a register
     - 8
   * - Clock path shared by the loop's worst paths
     - 1.5 ns
   * - Register skew after routing
     - 0.30 ns

``make clock_report`` prints the latency, levels and shared path of every
clock and corner beside these targets, and judges the register skew. A miss of
the report stands in ``signoff/pending`` under the key ``clock_report.ITEM``.

Resets
======

Both resets are active low, asserted asynchronously and released through
``dbd_reset_sync`` in their own domain. Every control flop is cleared by the
asynchronous assertion, without a clock edge. Datapath registers without a
reset sit behind reset valid bits, and the held words of the crossing have no
reset on purpose.

Core reset alone
----------------

A core reset clears the pipeline, queue pointers, depth, credit, ``lag``,
``unsent``, tokens, request counters, group bounds, channel time,
configuration registers, group masks and event counters, and the core side of
the crossing. After release the flow stage and the skew tracker sweep the flow
macros. ``desc_ready`` stays low until the sweep is done and software has set
``CTRL.enable`` again, and ``hreq_ready`` stays low until the sweep is done.
Software first reloads the configuration and loads every channel's credit with
``CH_CREDIT`` (after draining or resetting the framers), then sets
``CH_CONFIG.enable`` and ``CTRL.enable``. Credit returns are dropped while a
channel is disabled, so returns for packets that the reset discarded cannot
over-commit a framer.

An SRAM access captured at the edge where the reset is asserted can be
corrupted, because the macro's controls change asynchronously. This is
harmless, because the sweep rewrites every flow macro and the queue macros
hold no entry once the pointers are reset.

The ring side is not reset. A ring request that has not yet been
acknowledged is served again after the core side returns, because the ring
side still holds its request level, so a core reset can make one access
happen twice. A write served twice writes the same value, and a read returns
the value after the reset. A request to a flow or window macro waits for the
sweep.

Ring reset alone
----------------

A ring reset clears the ring node, its word buffer and the ring side of the
crossing. ``ring_out_valid`` falls at once, so a frame being forwarded is cut
short. After release the node ignores ``ring_in`` until it has seen
``ring_in_valid`` low for one cycle, so a frame that was arriving is dropped
and the ring master retries it.

The ring side's acknowledge synchronizer resets to 1, so it waits until the
core side is seen idle before it raises a new request. If the core side sees
the request fall while it is still serving it, it completes the access but
raises no acknowledge, and returns to idle. The access may therefore take
effect with no response. The core's configuration and traffic are not
affected otherwise.

Minimum reset length
--------------------

Assertion needs no clock, so the length is set by what the other side of the
crossing may still do with state that the reset touches. With
``Tc = 9.615 ns`` and ``Tr = 40 ns``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - Value
   * - Core reset. The ring side may capture the held response words up to
       two ring edges after its first synchronizer stage last saw the
       acknowledge high, plus one ring period for that stage to resolve.
     - up to 3 Tr = 120 ns after the core reset is asserted
   * - Core reset. The core side cannot change the response words before
       the seventh core edge after the pin rises: two for the reset
       synchronizer, two for the request synchronizer, one for the register
       request, at least one for the answer and one to load the words.
     - at least 6 Tc = 57.7 ns after the pin rises
   * - Core reset minimum, 3 Tr - 6 Tc
     - 62.3 ns
   * - Ring reset. The ring side cannot load new request words before the
       eighth ring edge after the pin rises (two for the reset synchronizer,
       one idle input cycle, four frame words, one load), while the core side
       sees the old request fall within three core edges of the assertion.
     - no bound from the crossing
   * - Ring reset, if the core side were to raise an acknowledge for a request
       that fell during service. That acknowledge must rise before the fifth
       ring edge after the pin rises (at least 4 Tr), so that the ring side
       sees it before it checks for a new request, with one period to
       resolve. It can rise up to 2 Tc (to see the request) plus 24 Tc (the
       register service bound outside the sweep, the wait for an empty
       pipeline slot included) after the assertion.
     - 26 Tc - 4 Tr = 90 ns
   * - Flop reset pulse width, ``sdfrtp`` at ss 100 C 1.60 V and 1.5 ns reset
       transition
     - about 2.6 ns

The pipelines need no clock during reset, since their valid bits are cleared
asynchronously, and the sweep runs after release. Both resets are therefore
specified at a minimum of 4 ring periods, 160 ns. This is 2.5 times the core
bound and 1.7 times the ring bound under the stricter handshake, which it
still covers if the register service grows to 31 core cycles. You apply
exactly 160 ns in the reset tests, alone and together.

In ``shift`` mode ``test_mode`` bypasses both reset synchronizers, so the reset
pins control every flop directly.

Scan and clock gating
=====================

Every flop is a scan flop. There are 16 chains, stitched in the layout after
the first global placement. Chains 0 to 14 hold the core domain, balanced in
length, and chain 15 holds the ring domain, so no chain mixes clocks. In the
first placed run (commit 94c62a7) the core chains hold 672 or 673 flops each
and the ring chain 215. No chain ends on a synchronizer's first stage. In
``shift`` both clocks run at 40 ns with ``scan_en`` and ``test_mode`` at 1. In
the RTL ``scan_in`` is read by nothing and ``scan_out`` is tied low.

Clock gates are ``sky130_fd_sc_hd__sdlclkp_1`` cells behind
``dbd_clock_gate``, with ``scan_en`` as the test enable. They gate the
configuration banks, per-channel state banks with a natural common enable
(queue pointers by bank, header slots) and pipeline registers behind a valid
bit. Synthesis keeps all 151 of them (synth-3).

Timing constraints
==================

Each mode has its own SDC, arranged by clock and interface. ``func`` times
``core_clk`` at 9.615 ns and ``ring_clk`` at 40 ns with ``scan_en`` and
``test_mode`` held at 0. ``shift`` runs both clocks at 40 ns with both held at
1. Both modes take 0.3 ns of setup and 40 ps of hold uncertainty, a 5% derate
early and late, and 10% on the SRAMs, whose Liberty is typical only. Port
budgets count from the mean clock arrival at the block's registers, as given in
section Port budgets.

Exceptions
----------

Each mode holds 14 exceptions. Two are case analyses, and the other twelve are
six maximum delays, each with a hold false path on the same start and end
points. No exception is a multicycle path, and none lies inside one clock.
Every path exception starts at a reset pin, which is asynchronous, or crosses
between ``core_clk`` and ``ring_clk``.

The endpoints below were counted on the route-6 layout in a timing session
with the constraints as they stand now, one exception at a time. A maximum
delay and its hold false path cover the same endpoints, so one row stands for
both. The case analyses hold pins constant rather than cover paths, so their
column gives the pins that the held port would otherwise reach.

.. list-table::
   :header-rows: 1
   :widths: 24 9 11 28 28

   * - Exception
     - Mode
     - Endpoints
     - Reason
     - Proof or check
   * - ``scan_en`` held at 0
     - func
     - 10,452 scan enables (10,301 flops, 151 clock gates)
     - scan is off in operation
     - equivalence proof of the routed netlist with ``scan_en`` at 0
   * - ``test_mode`` held at 0
     - func
     - 8,378 set and clear pins behind the bypass muxes
     - the reset synchronizers are in use
     - reset check from X on the routed netlist
   * - ``scan_en`` held at 1
     - shift
     - 10,452
     - every flop loads its scan input
     - scan flush of all 16 chains
   * - ``test_mode`` held at 1
     - shift
     - 8,378
     - the reset pins reach every flop
     - scan flush of all 16 chains
   * - ``core_rst_n`` to its synchronizer, 9.615 ns, no removal check
     - func
     - 2
     - asserted asynchronously, released through two flops
     - crossings check of the sign-off (reset scheme), bench runs
       ``reset_core`` and ``reset_both``
   * - ``ring_rst_n`` to its synchronizer, 40 ns, no removal check
     - func
     - 2
     - as above
     - crossings check (reset scheme), bench runs ``reset_ring`` and
       ``reset_both``
   * - ``core_rst_n`` to every set and clear pin, 40 ns, no removal check
     - shift
     - 8,217 (8,173 clear, 44 set)
     - ``test_mode`` passes the pin around its synchronizer
     - none, see below
   * - ``ring_rst_n`` to every set and clear pin, 40 ns, no removal check
     - shift
     - 165 (163 clear, 2 set)
     - as above
     - none, see below
   * - request level into its first synchronizer stage, one period, no
       hold check
     - func, shift
     - 1
     - two-flop synchronizer
     - crossings check (synchronizer scheme)
   * - acknowledge level into its first synchronizer stage, one period, no
       hold check
     - func, shift
     - 1
     - two-flop synchronizer
     - crossings check (synchronizer scheme)
   * - request words (write, address, data) to ``core_clk``, one period, no
       hold check
     - func, shift
     - 49 (``reg_req_*``)
     - held while the request level is up, sampled after it is synchronized
     - crossings check (qualified scheme) for the structure, the argument
       below for stability
   * - response words (status, data) to ``ring_clk``, one period, no hold
       check
     - func, shift
     - 34 (the ring node's response registers)
     - held while the acknowledge is up, sampled after it is synchronized
     - as above

"One period" is 9.615 ns in ``func`` and 40 ns in ``shift``. In all, the 24
path exceptions cover 17,112 endpoints of the route-6 layout, 178 in ``func``
and 16,934 in ``shift``.

In signoff-3 the sign-off counted 17,118 excepted endpoints of 60,059 timed.
The six endpoints that have gone since were never meant to be covered. The reset bounds
named only their start, so each ran on to every pin where its path ends. In
``func`` that included the reset pin's input of the ``test_mode`` bypass mux,
where case analysis cuts the path, once for each reset and for the maximum
delay and the false path alike (4). In ``shift`` it included an antenna diode
that the router put on the ``core_rst_n`` net (2). Each reset bound now ends
on flop set and clear pins, so a diode added by a later antenna repair does not
change the count either.

Because the reset pins have no input delay, a removal check from them would
not be timed even without the hold false path. The pair stays, because the
sign-off holds every asynchronous input to a maximum delay with no hold check.

Held words
~~~~~~~~~~

The crossings check proves only the structure of the qualified crossing, that
the capture enable follows from the synchronized level. The stability that
allows one period with no hold check rests on this argument.

The ring side loads the request words at the ``ring_clk`` edge at which the
request level rises, and keeps them while ``ring_busy`` is 1, which lasts
until the acknowledge has passed its synchronizer and fallen again. The core
side copies them into ``reg_req_*`` only in its idle state with the
synchronized request at 1, at least two ``core_clk`` edges after the first
stage caught the level. The level and the words leave the same edge, and the
words' delay is bounded to one core period, so they arrive at least one core
period before the copying edge, whatever the two trees' latencies. They do not
change again until the core has raised its acknowledge, which follows the
copy, so no hold check is needed.

The response words load at the ``core_clk`` edge at which the acknowledge
rises, and change only with the next register response, which needs a new
request. The ring node copies them only once the synchronized acknowledge is 1,
at least two ``ring_clk`` edges (80 ns) after the first stage caught it.

No testbench assertion checks that the held words stay stable while they are
sampled. The ``ring`` and ``requests`` bench runs check every register access
against the reference model, which they would not if a word were taken while
it changes in the RTL, but they do not time the crossing.

Resets in shift
~~~~~~~~~~~~~~~

In ``shift`` the tester holds both resets high, so no flop sees a reset edge
during shifting and a removal check would protect nothing. No proof or
testbench assertion stands behind these two exceptions. The sign-off's
crossings check takes the test-mode reset entry on its reason alone, and the
scan flush holds the resets high without checking it.

Effect on timing
~~~~~~~~~~~~~~~~

The narrowed bounds change no timed path. On the route-6 layout the sign-off's
slack, exceptions, constrained and sdc groups give the same setup as
signoff-3 (-0.665 ns at ss in ``func``, 376 endpoints, TNS -88.5 ns) and the
same hold (+0.073 ns). They time 60,056 endpoints against 60,059, because the
three ends that were timed only as exception ends are gone. On the route-6
placement a timing session gives +0.208 ns of setup and +0.310 ns of hold at
ss with the old and the new constraints alike.

Floorplan
=========

Outline
-------

Utilization counts synthesized cells and macros over the core area less the
keep-out, and starts at 55%. The floorplan script solves for the die height at
3:2 with a 10 um core margin and rounds the core to whole rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Figure
   * - Six 512x32 macros, 683.1 x 416.54 um
     - 1.707 mm2
   * - Eight 256x32 macros, 479.78 x 397.5 um
     - 1.526 mm2
   * - Standard cells (synth-3)
     - 0.692 mm2
   * - Core area needed, (3.233 + 0.692) / 0.55 + 0.075
     - 7.212 mm2
   * - Die (first placed run)
     - 3312.96 x 2208.64 um
   * - Core (first placed run)
     - (10.12, 10.88) to (3302.80, 2197.76) um
   * - Keep-out, northeast corner, no cells and no met1 to met3
     - x 3012.96 to 3312.96, y 1958.64 to 2208.64 um
   * - Starting utilization (first placed run)
     - 55.04%
   * - Average cell density outside macros and keep-out
     - 18%
   * - Placement density in any 25 um bin near a macro pin or a port register,
       kept for the B0 ECO's buffers and resized cells
     - below 70%

Width budget
------------

The floor follows the data from west to east. The widths are of the core and
were measured in the first placed run (commit 94c62a7).

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Region
     - Width (um)
     - Contents
   * - West routing gap
     - 40.0
     - port-0 control pins on the 512x32 west faces, descriptor port
       registers
   * - Flow region
     - 1,426.5
     - two columns of three 512x32 (683.1 each) and a 60 um channel
   * - Middle region
     - 686.3
     - distributors, skew tracker, token buckets, registers, ring node
   * - Queue region
     - 1,019.8
     - two columns of four 256x32 (479.78 each) and a 60 um channel
   * - Header strip
     - 120.1
     - header builder output registers, and the ``hreq_``, ``hdr_`` and
       ``credit_`` pins below the keep-out
   * - Total
     - 3,292.7
     -

The middle region takes what is left. At 686 um by 2,187 um (1.50 mm2) it
holds the distribution logic.

Flow region
-----------

Both 512x32 columns are unrotated. Each macro has port-0 controls on its west
face, port-0 data and mask on its south face, port-1 data and clock on its
north face and port-1 controls on its east face, so no face can sit against
the core edge and four horizontal channels are needed. The two banks of a word
share a row, so that the bank select of the word's read data sits between
them: word B, whose 32 read bits feed the lookup's adder within half a period, takes the south row
(``u_flow_b0`` west, ``u_flow_b1`` east) and word A the north row
(``u_flow_a0`` west, ``u_flow_a1`` east). The two window records
share the middle row (``u_window0`` west, ``u_window1`` east). The rows sit at y = 170.96, 895.46 and 1,613.06 um, which
leaves channels of 160.1, 308.0, 301.1 and 168.2 um from south to north. The
descriptor pins take a 500 um span centred on the west edge.

Queue region
------------

The 256x32 macros stand unrotated in two columns of four, with port-0 data on
the south face and port-1 data on the north face, so both buses open into the
row channels. Each queue row holds one bank of one RF port (port 0 bank 0 at
the south, then port 0 bank 1, port 1 bank 0, port 1 bank 1), with the word-0
macro in the west column. The rows of both columns are aligned so that the row
channels run through the 60 um column channel. The keep-out overlaps the east
column, so the columns end below it.

Every SRAM's top edge sits 1.0 um above a line of the 6.9 um routing grid. The
queue rows follow from that rule:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Queue column, south to north (placed run, commit 14680d6)
     - Height (um)
   * - Edge channel, core edge to the lowest macro
     - 27.3
   * - Row channels
     - 106.2, 106.2, 106.2
   * - Gap under the keep-out
     - 11.8
   * - Four macros
     - 4 x 397.5 = 1,590

The rows sit at y = 38.20, 541.90, 1,045.60 and 1,549.30 um. The two edge
channels carry one macro's bus each and need no cells. This is the tightest
place on the floor. Whether the row channels route is not yet known, because
global routing has not been run.

Macros are not rotated and stand at least 60 um apart across the column
channels. Halos and soft blockages cover the channel ends where pins crowd.
Signals use met1 to met4. The ring, clock and reset pins land on the south
edge under the middle region, and the scan pins along the rest of the south
edge.

Power grid
----------

The grid has met1 rails (0.48 um) on the cell rows, met4 straps of 1.6 um at
56 um pitch and met5 straps of 3.2 um at 180 um pitch. The met5 straps run the
full width of the block and are its supply pins, fed by the chip's grid at
the west and east edges. Macros join the grid through their met4 supply
rings.

Sizes and margins
=================

Timing budget per stage
-----------------------

At ss 1.60 V 100 C the period of 9.615 ns less 0.3 ns setup uncertainty, with
the 5% OCV derate on the data path, leaves 8.87 ns for clock-to-Q, logic, wire
and setup. A scan flop (``sdfrtp_1``) costs about 0.65 ns clock-to-Q and
0.3 ns setup through its scan mux, and a loaded two-input gate about 0.25 to
0.3 ns, so about 26 gate levels fit in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Stage
     - Path
     - Budget
   * - accept
     - ``desc_*`` pin to the ingress register at the west edge
     - 5.0 ns
   * - context read
     - ingress register to port-1 address of six macros (bank decode only)
     - 8.87 ns, lightly used
   * - flow result
     - SRAM read data, bank mux, sequence bypass select, window plus length,
       horizon forwarding select
     - 3.7 ns after read data
   * - mask
     - window limits per source from registers, source select, group mask
       select (32 to 1 per port), ``PORT_CHANNELS`` compares of ``lag``
       against two limits, hold bits to a register
     - 8.87 ns
   * - pick and charge
     - the select-and-charge loop
     - 8.87 ns
   * - queue write
     - entry register in the middle region to the queue macros' port-0 pins,
       up to about 1 mm of wire, and the new horizon into the write-back
       register
     - 8.87 ns
   * - window write-back
     - write-back register to the window macros' port-0 pins
     - 8.87 ns
   * - header word A
     - word A read data to the header build register, placed in the middle
       region, about 1 mm from the east flow column
     - 3.7 ns after read data

In the placed run of commit 14680d6 every core path meets timing at ss with a
worst slack of +0.044 ns and no negative slack (ideal clocks, wires estimated
from placement). The worst paths end on the distributors' backlog registers
and hold bits, which the charge and the line drain update in one cycle.

SRAM read and use
-----------------

The macros return read data after the falling edge, at 4.81 ns, plus their
clock-to-data, at most 0.529 ns in the typical Liberty and 0.58 ns with the 10%
derate, so data is valid at 5.39 ns. With 0.3 ns uncertainty and the 5% derate,
3.7 ns remains for logic, wire and setup. Only the 6-bit group and the valid
bit are registered after the read, and the group mask is selected in the mask
stage, because a bank mux, a 6 to 64 decode and a 64 to 1 selection after the
read would need about 3.9 ns.

Select-and-charge loop
----------------------

The loop was estimated for 32 channels a port, the widest setting. At 16
channels a port every OR and select is half as wide.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Estimate (ns)
   * - Clock-to-Q of the eligible, credit and level flops
     - 0.65
   * - AND with live credit, AND with each level
     - 0.35
   * - Any channel at each of 16 levels (32-input OR)
     - 0.9
   * - Lowest non-empty level
     - 0.9
   * - Select that level's lowest channel, found beside the level search
     - 0.9
   * - Fan-out of the pick to each channel's next-state selects
     - 0.6
   * - Next-state select
     - 0.4
   * - Wire within the cluster
     - 1.5
   * - Clock to D
     - 6.2
   * - Setup through the scan mux
     - 0.3

The loop needs about 6.5 ns of the 8.87 ns, provided the depth, credit,
``lag`` and pick flops of each RF port are placed as one cluster beside its
pick logic.

The follower check of the hold rule runs beside the loop and adds no step to
it, though each ``lag`` flop drives three more compare inputs, one for each
limit. The check starts from registers only, and the group bound that it
reads is sampled one cycle earlier through the mask group select, so no path
runs from the raise or the walk through a select and an adder.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step of the follower check
     - Estimate (ns)
   * - Clock-to-Q of the bound, window, pick and ``lag`` flops
     - 0.65
   * - Three limits, bound plus length less window (22-bit prefix adders)
     - 1.2
   * - ``lag`` of each channel against each limit (21-bit compare trees)
     - 1.2
   * - Group row, charge terms and OR over the channels
     - 1.0
   * - Same-flow check from the skew tracker, with wire
     - 0.8
   * - Clock to D
     - 4.9
   * - Setup through the scan mux
     - 0.3

On the b0-12 layout a timing session at ss with the layout's slow extraction
gives the hold request 8.3 ns (RF port 1) and 8.6 ns (RF port 0) from clock to
D, with 0.042 and 0.056 ns of slack, far above the estimate. The eligible
flops, which end the mask stage, have 0.017 and 0.055 ns.

The sample of the bound takes the mask group from the source select of the
skew tracker, about 3.5 ns after the clock with its wire, and then needs a
32 to 1 select of 20 bits and the ``GROUP_MASK`` write compare, about 5.2 ns
to D in all. That holds only while the bound flops of each port sit beside
its mask logic, because the select spans all 640 of them. The raise and the
walk end on the bound flops after one compare and the update select, about
4 ns.

Clock tree budget
-----------------

The farthest corner of the core lies 3.84 mm from the ``core_clk`` pin
(1,646 um across and 2,198 um up). At ss a ``clkbuf_16`` switches in 0.26 ns
into 0.04 pF and in 0.41 ns into 0.18 pF, about 1.3 mm of met3 and met4 with
its next input (the PDK's Liberty and wire values). The tree therefore needs
three trunk runs to reach the far corners. The 10,086 core registers of synth-3
(all 10,301 less the ring domain's 215) fill about 500 leaf buffers of 20
sinks, and fed four to a driver these need three more levels above the leaves.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Stage
     - Levels
     - Estimate (ns)
   * - Root buffer at the pin
     - 1
     - 0.45
   * - Trunk runs of up to 1.3 mm
     - 3
     - 1.35
   * - Regional levels, four drivers each
     - 3
     - 1.05
   * - Leaf buffers
     - 1
     - 0.30
   * - Pin to register
     - 8
     - 3.15

That is about half the latency of the present tree. The loop's registers share
the root, the trunk and the first regional level, about 1.5 ns, so the 5%
derate applies to about 1.6 ns on each side of a loop path.

Port budgets
------------

Input and output delays are the specification's (see *Keelson-DBD ports and
registers*, section Port budgets). What remains inside the block is 5.0 ns on
the west ports (9.615 - 4.3 - 0.3), 4.0 ns on the east ports
(9.615 - 5.3 - 0.3) and 19.7 ns on the ring ports. Every port has a register
at its edge, and the placement fixes the 257 port registers beside their pins.
On outputs the budget also carries the clock insertion delay to the port
register, so the tree must reach the edge registers early, and on inputs with
zero minimum delay the same insertion delay must be matched by a little hold
buffering at ff.

Repair margins
--------------

Slack moved by up to 0.5 ns between placements that differed in small ways,
and the B0 ECO adds hold and transition fixes on top of A0, so each stage
aims above the limit by what the next stage is known to lose.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Setup aim at ss
     - Reason
   * - Placement, tree and global route
     - +0.15 ns
     - The routed layout read up to 0.09 ns less than the placed estimate
       (route-1, route-4, route-6).
   * - Routed ECO, on the router's extraction with the kit's maximum rules
     - +0.05 ns
     - That extraction read 0.1 ns below the sign-off on one layout and
       0.06 ns above it on another (route-9), so it only brings the layout
       close.
   * - Repair rounds, on the sign-off's extraction
     - +0.03 ns, final layout at least +0.01 ns
     - The router's timer reads the sign-off's parasitics within 5 ps of the
       sign-off (route-10).

Transition is repaired to the limit of the constraints in use, 1.5 ns for A0
and 1.0 ns in the B0 ECO. Slew and load repair keeps 10% and 25% margins
before routing, none in the routed ECO, and 3% in the repair rounds, because
only the rounds see the sign-off's wire values. Hold repair aims at +0.05 ns
before the final rounds and +0.02 ns in them. Repairing A0 to 1.0 ns, so that
B0 would start within its limit (route-11), made the input paths from
``hdr_ready`` miss setup by 0.026 ns, so A0 keeps its own limit.

Cells
-----

Each channel holds about 154 flops: depth, level, credit, ``lag`` and
``unsent`` (70) in the distributor, pointers and ready flag (11) in the queue,
tokens (34), enable, rate and bucket (33), and request count, exclusion and
eligibility (6) in the header builder. Each of the 64 groups holds
``PORT_CHANNELS`` mask bits and a 20-bit bound. At 32 channels that is
4,928 + 2,304 = 7,232 flops. synth-3 has 10,301 registers in 81,120 cells and
0.692 mm2, so about 3,070 flops sit in the pipelines, crossings, header
slots, walks and counters.

Power and IR drop
-----------------

The macros take 96 mW at full access (6 x 8 mW and 8 x 6 mW, the
specification's figures). The cells are estimated at about 37 mW from
synth-3's counts. About 3,800 flops sit behind clock gates, so about 6,500 are
clocked every cycle, and at 12 fF of clock load each they take 21 mW. The
other 70,800 cells at 5 fF and 10% activity take 9 mW, and flop data and
leakage about 7 mW. The block takes about 133 mW, 83 mA at 1.60 V. These are
estimates until the power run uses the sustained workload's activity. A static
drop estimate in the record *First placement*, on the 32-channel netlist with
the Liberty's default activity (149 mW) and each met5 strap fed at both ends,
gave 1.33% on VPWR and 1.46% on VGND. That placement had the queue rows off
the routing grid, and the estimate rests on the typical-only SRAM model.

The limit is 3% per rail, 48 mV at 1.60 V, measured from the block's met5
supply pins. The block is one level, so it takes the whole of that share, and
the chip budgets its own grid on top.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the grid
     - Budget (mV)
   * - met5 straps and via stacks to met4
     - 16
   * - met4 straps to the met1 rails, and into the macro supply pins
     - 16
   * - met1 rails between met4 straps
     - 8
   * - Margin
     - 8

The met1 rails are not the limit. At four times the average cell current
density a 0.48 um rail between met4 straps 56 um apart drops well under
0.1 mV. The macros draw up to 5 mA (512x32) and 3.75 mA (256x32) each through
their met4 pins, which is why the met4 and met5 shares are the larger ones.

Throughput and stall bound
--------------------------

Each channel drains 4380/65536 bytes per core cycle, 55.6 Mbps, and 32
channels carry 1.78 Gbps. At 64-byte packets that is one descriptor every 30
cycles on average, so the pipeline's one descriptor per cycle covers bursts.
Sixteen entries of 1,518 bytes hold 3.5 ms of a channel's line time.

When the queue manager obeys ``desc_group_ready`` a descriptor of a group that
overlaps no other group cannot stall for room or credit. The status needs 8
free entries and 8 credits on one channel, which covers every descriptor that
can still arrive after it falls: two in the ingress, four in the context-read,
flow-result, skid and pick stages, one for the status register and one for
the queue manager's reaction. The remaining stalls are these:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Cause
     - Bound
   * - Same-flow follower with a marked channel (see Group bound and hold
       rule)
     - 1 cycle per follower
   * - The same after a ``GROUP_MASK`` write, while the group's bound is the
       port bound
     - 1 cycle per follower, for up to ``33 x (PORT_CHANNELS + 1)`` cycles
       after the write
   * - Register access to word B, a window record or a queue
     - 1 empty slot per access, slots at least 9 cycles apart
   * - Scrub record without progress for 4,096 cycles
     - empty slots at least 9 cycles apart until the record is done
   * - ``GROUP_MASK`` write that removes the channel holding a flow's horizon
     - until channel time reaches the horizon less the window and the length,
       at most that channel's ``lag`` at the write plus ``S`` in bytes of
       channel time (without end while ``LINE_RATE`` is 0)
   * - Overlapping groups, or every channel with room masked by the window
     - until one unmasked channel of the group frees an entry, which takes the
       line time of one packet on it (218 us at 1,518 bytes, 2.36 ms at 16,383
       bytes) plus the framer's request delay

The last bound holds because the channel that holds the flow's horizon is
never masked for the flow's later packets while the channel stays in the
group, and a full channel frees an entry once its framer has sent one packet
and asks again.

A hold of a same-flow follower counts as contention for the 6 cycles allowed
from acceptance to queue write, as a stall does. A held follower reaches the
queue write two cycles after its predecessor instead of one. In a burst
accepted back to back whose followers are all held, the latency therefore
grows by one cycle with each follower (5, 6, 7 and 8 cycles for the first
four). To keep such a burst within 6 cycles, give the flow a window of at
least twice its packet length plus ``S + E``, so that no channel is marked
(section Group bound and hold rule).

A burst of one flow therefore goes at one descriptor a cycle only while no
channel is marked. Otherwise each follower can be held once, and the pick
stage takes two cycles a descriptor. A held follower is never masked on its
predecessor's channel, so it waits no longer than its hold while that channel
has room and credit. When no descriptor waits for room or credit, 32 descriptors of one flow are taken within 57 cycles of the first
offer and reach the queue write within 63 cycles of the first (bench run
``followers``, where a window of 1,200 bytes with 1,000-byte descriptors over
backlogs spread by 600 to 2,400 bytes holds every follower).
