=========================
Keelson-DBD specification
=========================

Keelson-DBD is the downstream channel-bonding distributor and sequencer of the
CMTS MAC chip. It takes packet descriptors from the queue manager at up to one
per core cycle, gives each packet the next sequence number of its flow, places
it on the shallowest queue of its bonding group that the cable modem's
resequencing window allows, and later returns a finished DOCSIS MAC header for
the packet when a framer asks for one, paced by per-channel token buckets. The
block drives two RF ports of up to 32 SC-QAM channels each, at 55.6 Mbps per
channel.

The block is one flat level (``dbd``, top module ``dbd_top``) in
sky130_fd_sc_hd with 14 SRAM macros, about 80,000 cells at 64 channels, a
104 MHz core clock and a 25 MHz register ring clock. Everything that you can
see at the pins, including every register, is given in *Keelson-DBD ports
and registers*. This document gives the design behind it.

Figures in this document are derived here by hand from the PDK's Liberty and
LEF views and from the specification's targets. No synthesis, placement or
simulation run has been made yet, so none of them is a measured result. Any
figure that rests on the SRAM macros' timing or power uses their typical-only
Liberty and is an estimate.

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
     - Input register and two-entry skid buffer, so that ``desc_ready`` is a
       register output. Inserts one empty pipeline slot when a register
       access asks for a port-0 cycle.
   * - ``dbd_flow_stage``
     - core
     - Reads flow words A and B, numbers the packet with a same-flow bypass,
       writes the sequence number back. Sweeps the six flow macros to zero
       after a core reset. Serves the header builder's word A read.
   * - ``dbd_skew_tracker``
     - core
     - Channel time, window record read and write-back with forwarding,
       window mask, group bounds and hold rule, window scrub.
   * - ``dbd_distributor`` (two copies)
     - core
     - Depth, credit, backlog and unsent bytes of the 32 channels of one RF
       port, and the one-cycle select-and-charge loop.
   * - ``dbd_queue``
     - core
     - Head and tail pointers of every channel, queue writes and reads on the
       eight descriptor macros.
   * - ``dbd_token_bucket``
     - core
     - One bucket per channel in 2^-16 byte units.
   * - ``dbd_header_builder``
     - core
     - Request counters, round-robin service arbiter, header assembly and HCS,
       header output buffer.
   * - ``dbd_regs``
     - core
     - Configuration and status registers, event counters, indirect access to
       every SRAM.
   * - ``dbd_ring_node``
     - ring
     - Frame receive, forwarding, response insertion with its word buffer.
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

The channel count is the top parameter ``CHANNELS`` (even, 24 to 64, planned
64). A channel number is always 6 bits, with bit 5 the RF port and bits 4:0
the index within the port. Channel ``c`` exists when ``c[4:0]`` is below
``CHANNELS/2``. A channel that does not exist is never picked and holds no
state.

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
       skid buffer or the ingress register.
   * - 1
     - context read
     - Word A, word B and the window record of the flow are captured on port 1
       of their macros (bank ``flow[9]``, address ``flow[8:0]``).
   * - 2
     - flow result
     - The sequence number (bypassed from the two older same-flow descriptors),
       the 6-bit group, the window and the horizon (forwarded as described
       below) are registered.
   * - 3
     - mask
     - The sequence number plus one is written back on port 0 of word B (byte
       mask 0011). The group mask is selected, the window mask and the hold
       rule are evaluated, and the eligible set (in the group mask, enabled,
       not masked) is registered.
   * - 4
     - pick and charge
     - The shallowest eligible channel is picked and its depth, credit and
       backlog are charged. The queue entry and channel are registered
       (``enq_valid``).
   * - 5
     - queue write
     - The entry is written on port 0 of the channel's two queue macros, the
       tail advances, and the new horizon is written on port 0 of the window
       record.

Acceptance to queue write takes 5 cycles, within the specification's 6. The
header arbiter sees the new entry from edge 6.

When the pick finds no eligible channel the descriptor waits in the pick stage
and every stage behind it holds. Its group mask, window mask, credit and room
are evaluated again every cycle from the current state, so a later
``GROUP_MASK`` or ``CH_CONFIG`` write, a dequeue or a credit return can release
it. A held stage does not repeat its SRAM write-back, so port 0 of word B and
of the window records is free while the pipeline stalls.

A descriptor whose word A has valid = 0 is discarded at the pick. It is not
queued, charges nothing, needs no eligible channel and writes no horizon, but
its sequence write-back (stored value plus one) still takes place. It is
counted in ``DISCARDED``.

The sequence write-back at edge 3 and the context reads at edges 1, 2 and 3 of
the two younger descriptors meet on word B. A port-1 read and a port-0 write
of one address at one edge return undefined data, and the two descriptors that
read before the write completes use stale data, so the sequence is bypassed
from the two older same-flow descriptors in stages 2 and 3. The newest match
wins.

Select and charge
=================

Each distributor keeps, for its 32 channel slots:

* depth 0 to 16, as a binary count and as a one-hot level 0 to 15 (a full
  channel at 16 sits at no level)
* credit, 8 bits
* ``lag``, 20 bits saturating, the bytes queued plus the bytes dequeued and not
  yet sent on the line
* ``unsent``, 20 bits saturating, the bytes dequeued and not yet sent

The pick ANDs the registered eligible set with the live "credit not zero" and
"not full" bits, which the charge itself updates. The registered set was formed
a cycle before the previous pick charged, and without the live bits two
back-to-back descriptors could both take a channel's last credit or last slot.
The result is ANDed with each level, the lowest level that is not empty is
found, and within it the lowest channel index is taken. The charge adds one to
depth, takes one from credit and adds the length to ``lag`` of that channel in
the same cycle, and the next pick reads the updated flops.

Every input to a channel's next state, other than the one-hot pick itself, is
computed in parallel with the pick from registered values (``lag`` plus
length, depth plus and minus one, the next level vector). The pick therefore
only selects. Dequeues arrive from the header builder through a register, and
line drain arrives as the channel-time byte tick, so each flop has one update
per cycle that combines every event of that cycle. The rules for events that
meet in one cycle are in *Keelson-DBD ports and registers*, section
Simultaneous events.

Skew tracker
============

Channel time
------------

The channel time ``T`` is a 32-bit byte count with a 16-bit fraction. Every
core cycle the fraction gains ``LINE_RATE`` (reset value 4380), and each
carry is a byte tick that adds one to ``T``. At 104 MHz, 4380/65536 bytes per
cycle is 55.6 Mbps. On each byte tick every channel whose ``unsent`` is not
zero takes one from ``unsent`` and one from ``lag``, so ``T + lag`` stays
constant while a channel drains and grows while its line idles.

Window mask
-----------

For a packet of length ``L`` the arrival estimate of channel ``c`` is
``A = T + lag_c + L``, the end of the packet on that channel's line. With the
flow's horizon ``H`` (the latest arrival of its packets so far) and window
``W`` from word B, channel ``c`` is masked when ``A < H - W``. The stage
computes ``D = H - W - T - L`` as a signed 33-bit value once and masks every
channel with ``lag_c < D``, so no per-channel adder is needed.

A horizon with ``H - T`` (signed 32-bit) above 2^19 is expired and masks
nothing. A live horizon is never that far ahead, because with ``CH_RATE`` at
most ``LINE_RATE`` a channel's ``lag`` is at most 16 entries of 16,383 bytes
plus a full bucket of 65,535 bytes plus one packet, 344,046 bytes, and the
horizon adds at most one more packet (360,429 bytes against 524,288).

The write-back at edge 5 stores ``max(H, A_picked)`` compared relative to
``T``, where ``A_picked`` uses the picked channel's ``lag`` before the charge.
If ``H`` was expired the write-back stores ``A_picked``.

The channel that holds a flow's horizon is never masked for that flow, because
its own estimate only grows or stays constant. A window stall therefore ends
when that channel, or another unmasked one, has room and credit.

Forwarding
----------

The window record is read at edge 1 and written at edge 5, so a descriptor can
read a record that three older descriptors of the same flow have still to
write. At edges 2 and 3 the SRAM value is replaced by the newest same-flow
match among the descriptor in the pick stage, the descriptor in the
queue-write stage, and a register that holds the horizon written in the
previous cycle. The last source covers a read captured at the same edge as the
write, which the macro leaves undefined.

Group bound and hold rule
-------------------------

The window mask is registered at edge 3, in the same cycle in which an older
descriptor is still being picked. When both belong to one flow the follower
cannot see its predecessor's arrival. Each group ``g`` therefore keeps a
bound ``LB_g`` that is at least ``lag_c`` of every channel ``c`` in
``GROUP_MASK[g]``, as seen by the mask stage at every edge.

* Every charge of channel ``c`` by length ``L`` raises ``LB_g`` to
  ``max(LB_g, lag_c + L)`` for each group whose mask holds ``c``, at the
  same edge as the charge. ``LB_g + L`` is also a valid raise and avoids the
  compare after the pick, at the cost of more holds.
* A background walk lowers one group's bound at a time to its exact maximum.
  The walk may sample channels over several cycles, but it must add every
  charge that the group takes after its sample, so the bound never falls
  below a current ``lag``.
* A ``GROUP_MASK[g]`` write sets ``LB_g`` to all ones until the walk next
  visits ``g``.

When the pick stage holds a same-flow descriptor of length ``L1`` that has not
yet charged, the mask stage also forms ``H' = max(H, T + LB_g + L1)``. The
predecessor's true horizon lies between ``H`` and ``H'`` and the mask grows
with the horizon, so if ``H`` and ``H'`` give the same mask that mask is
exact. Otherwise the follower is held for one cycle (counted in ``HELD``) and
its mask is formed again with the predecessor's arrival, now forwarded from the
queue-write stage. No step needs a maximum over many channels in one cycle. In
a group whose arrival spread is within the window nothing is held and a burst
of one flow goes at one descriptor per cycle.

Expiry and scrub
----------------

``T`` wraps every 2^32 bytes, 618 s at 55.6 Mbps. A record that is left
alone long enough would look ahead of ``T`` again and mask channels. A
background scrub walks all 1,024 window records and rewrites a record with
``T - H`` (signed) above 2^20 to ``T - 2^20``. A record is harmless while it is
between 2^20 and 2^31 bytes behind ``T``, which lasts 308.8 s, so a full pass
must finish well inside 308.8 s of channel time.

The scrub reads a record on port 0 of its window macro in a free cycle and, if
it must be clamped, writes it in a later free cycle. It drops that write, and
takes the record again on its next pass, when the pipeline has written the
record since the scrub read it, or when a context read of the same record is
captured at the same edge. In both cases a descriptor of the flow has just
refreshed the horizon or is about to. A step (read or write) that has waited
256 cycles asks the ingress for one empty slot and takes it when it reaches the
write-back stage, at most 13 cycles later. A pass is therefore at most 2,048
steps of 269 cycles, 550,912 cycles or 5.30 ms, which the testbench asserts.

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
     - header builder read, register access, sweep
     - context read
   * - Flow word B (sequence)
     - sky130_sram_2kbyte_1rw1r_32x512_8, ``u_flow_b0``, ``u_flow_b1``
     - sequence write-back, register access, sweep
     - context read
   * - Window record
     - sky130_sram_2kbyte_1rw1r_32x512_8, ``u_window0``, ``u_window1``
     - horizon write-back, register access, scrub, sweep
     - context read
   * - Descriptor queue
     - sky130_sram_1kbyte_1rw1r_32x256_8, ``u_queue_p{port}_b{bank}_w{word}``
       (8)
     - queue write, register access
     - header builder read

Port-0 users of one macro are served in this order: the sweep, the pipeline's
write-back (or the header builder's read on word A), register access, then the
scrub. Register access takes a free cycle, and after waiting 16 cycles it takes
the next cycle and the other user waits one. Against the pipeline this never
happens, because the ingress inserts an empty slot within 8 cycles of a
register request to word B, a window record or a queue, and the slot reaches
the queue-write stage within 5 more. Against the header builder it never
happens either, because the builder reads word A at most every other cycle. It
happens only against the sweep.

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
     -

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
   * - window 31:0
     - horizon
     - ``H``, channel time in bytes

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

The word-0 macro holds entry bits 31:0 and the word-1 macro bits 63:32. The
bank is channel index bit 4, and the macro address is
``{channel[3:0], slot[3:0]}``, 16 slots per channel.

Group masks (64 groups of 32 channels), channel configuration (enable, token
rate, bucket depth), and channel state (depth, credit, ``lag``, ``unsent``,
tokens, head and tail, request count) are flops.

After a core reset the flow stage writes zero to all 512 addresses of the six
flow macros on port 0, one address per cycle (512 cycles), and then sets
``sweep_done``.

Header format
=============

The header builder returns FC (0x01, a packet PDU with an extended header),
MAC_PARM (6, the extended header length), LEN (packet length plus 6), the DS
EHDR with EH_TYPE 8 and EH_LEN 5 (traffic priority, SCC, DSID and the 16-bit
packet sequence number), then the HCS, followed by the 24-bit buffer handle.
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
cycle. The frame format and the forwarding latency are given in *Keelson-DBD
ports and registers*, section Register ring.

Protocol models
===============

The pipeline's reads and later write-backs of the flow and window state, the
credit and depth accounting, and the ring handshake are model-checked in
Murphi before their RTL is relied on. You run them with ``make model``.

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
The two clocks are declared asynchronous in both modes.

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
the crossing. After release the flow stage sweeps the flow macros.
``desc_ready`` stays low until the sweep is done and software has set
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
side still holds its request level. A write served twice writes the same
value, and a read returns the value after the reset.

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
raises no acknowledge, and returns to idle. The core's configuration and
traffic are not affected. A register write that was in flight at the ring
reset may or may not take effect.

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
       register service bound, forced SRAM access included) after the
       assertion.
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
length (about 1,000 flops each at 64 channels), and chain 15 holds the ring
domain, so no chain mixes clocks. No chain ends on a synchronizer's first
stage. In ``shift`` both clocks run at 40 ns with ``scan_en`` and
``test_mode`` at 1. In the RTL ``scan_in`` is read by nothing and ``scan_out``
is tied low.

Clock gates are ``sky130_fd_sc_hd__sdlclkp_1`` cells behind
``dbd_clock_gate``, with ``scan_en`` as the test enable. They gate the
configuration banks, per-channel state banks with a natural common enable
(queue pointers by bank, header slots) and pipeline registers behind a valid
bit.

Floorplan
=========

Outline
-------

Utilization counts synthesized cells and macros over the core area less the
keep-out, as OpenROAD's floorplan utilization does, and starts at 55%.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Figure
   * - Six 512x32 macros, 683.1 x 416.54 um
     - 1.707 mm2
   * - Eight 256x32 macros, 479.78 x 397.5 um
     - 1.526 mm2
   * - Standard cells (estimate)
     - 0.9 mm2
   * - Core area, (3.233 + 0.9) / 0.55 + 0.075
     - 7.589 mm2
   * - Core at 3:2
     - 3,374 x 2,249 um
   * - Keep-out, northeast corner, no cells and no met1 to met3
     - 300 x 250 um
   * - Average cell density outside macros and keep-out
     - 21%

The outline is set from the first synthesis and frozen with the RTL. The
widths below are of the die. The flow's core margin, a few microns on each
side, comes out of the west routing gap and the header strip.

Width budget
------------

The floor follows the data from west to east.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Region
     - Width (um)
     - Contents
   * - West routing gap
     - 40
     - port-0 control pins on the 512x32 west faces, descriptor pins
   * - Flow region
     - 1,426.2
     - two columns of three 512x32 (683.1 each) and a 60 um channel
   * - Middle region
     - 768.3
     - distributors, skew tracker, token buckets, registers, ring node
   * - Queue region
     - 1,019.6
     - two columns of four 256x32 (479.78 each) and a 60 um channel
   * - Header strip
     - 120
     - header builder output registers, and the ``hreq_``, ``hdr_`` and
       ``credit_`` pins below the keep-out
   * - Total
     - 3,374.1
     -

The middle region takes what is left. At 768 um by 2,249 um (1.73 mm2) it
holds the distribution logic with room for the 70% bin limit near the pick
clusters.

Flow region
-----------

Both 512x32 columns are unrotated. Each macro has port-0 controls on its west
face, port-0 data and mask on its south face, port-1 data and clock on its
north face and port-1 controls on its east face, so no face can sit against
the core edge and four horizontal channels are needed. With three rows of
416.54 um the channels are 250 um each (rows at y = 250, 916 and 1,583 um).
They hold the ingress and the flow stage. The east column, nearest the header
builder, holds ``u_flow_a0``, ``u_flow_a1`` and ``u_window1``. The west column
holds ``u_flow_b0``, ``u_flow_b1`` and ``u_window0``. The descriptor inputs
and ``desc_ready`` land on the west edge at the height of the upper inner
channel (y = 1,333 to 1,583 um), and ``desc_group_ready`` at the lower inner
channel (y = 666 to 916 um), because mid-height is a macro row.

Queue region
------------

The 256x32 macros stand unrotated in two columns of four, with port-0 data on
the south face and port-1 data on the north face, so both buses open into the
row channels. The rows of both columns are aligned so that the row channels
run through the 60 um column channel. The keep-out overlaps the east column
by 180 um, so that column has only 1,999.4 um of height.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - East column, south to north
     - Height (um)
   * - Bottom channel (port-0 bus of the lowest macro)
     - 55
   * - Four macros
     - 4 x 397.5 = 1,590
   * - Three row channels, at least 100 um each
     - 300
   * - Gap under the keep-out (port-1 bus of the top macro)
     - 54.4
   * - Total, up to the keep-out
     - 1,999.4

The rows sit at y = 55, 552.5, 1,050 and 1,547.5 um. The two edge channels
carry one macro's bus each and need no cells. This is the tightest place on
the floor. With edge channels of at least 50 um the fit needs a core at least
2,240 um tall, which the 3:2 outline at 55% gives only with at least 0.87 mm2
of cells. If the first synthesis
gives less, the queue region moves 180 um west so that the header strip spans
the full keep-out width (300 um) and the queue columns run the full height,
and the middle region narrows to 588 um.

Macros are not rotated and stand at least 60 um from each other. Halos and soft
blockages cover the channel ends where pins crowd. Signals use met1 to met4.
The power grid has met1 rails, met4 straps and met5 straps at the chip grid's
pitch, with the block's supply pins on met5. Macros join the grid through
their met4 supply pins. The ring, clock and reset pins land on the south edge
under the middle region, and the scan pins along the rest of the south edge.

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
     - SRAM read data, bank mux, sequence increment with bypass select,
       horizon forwarding select
     - 3.7 ns after read data
   * - mask
     - group mask select (64 to 1 by 32), ``D`` as one signed 33-bit sum,
       32 compares of ``lag``, hold rule with ``LB_g``
     - 8.87 ns
   * - pick and charge
     - the select-and-charge loop
     - 8.87 ns
   * - queue write
     - entry register in the middle region to the queue macros' port-0 pins,
       up to about 1 mm of wire
     - 8.87 ns
   * - header word A
     - word A read data to the header build register, placed in the middle
       region, about 1 mm from the east flow column
     - 3.7 ns after read data

SRAM read and use
-----------------

The macros return read data after the falling edge, at 4.81 ns, plus their
clock-to-data, at most 0.529 ns in the typical Liberty and 0.58 ns with the 10%
derate, so data is valid at 5.39 ns. With 0.3 ns uncertainty and the 5% derate, 3.7 ns remains
for logic, wire and setup. Only the 6-bit group is registered after the read,
and the group mask is selected in the mask stage, because a bank mux, a 6 to 64
decode and a 64 to 1 selection after the read would need about 3.9 ns.

Select-and-charge loop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Estimate (ns)
   * - Clock-to-Q of the eligible, credit and level flops
     - 0.65
   * - AND with live credit and room, AND with each level
     - 0.35
   * - Any channel at each of 16 levels (32-input OR)
     - 0.9
   * - Lowest non-empty level
     - 0.9
   * - Select that level's 32-bit vector
     - 0.9
   * - Lowest channel, one-hot
     - 1.1
   * - Fan-out of the pick to each channel's next-state selects
     - 0.6
   * - Next-state select
     - 0.4
   * - Wire within the cluster
     - 1.5
   * - Clock to D
     - 7.3
   * - Setup through the scan mux
     - 0.3

The loop needs 7.6 ns of the 8.87 ns, a margin of about 1.2 ns, provided the
depth, credit, ``lag`` and pick flops of each RF port are placed as one cluster
beside its pick logic. The first placed run confirms or corrects this
estimate.

Port budgets
------------

Input and output delays are the specification's (see *Keelson-DBD ports and
registers*, section Port budgets). What remains inside the block is 5.0 ns on
the west ports (9.615 - 4.3 - 0.3), 4.0 ns on the east ports
(9.615 - 5.3 - 0.3) and 19.7 ns on the ring ports. Every port has a register
at its edge. On outputs the budget also carries the clock insertion delay to
the port register, so the tree must reach the east-edge registers early, and
on inputs with zero minimum delay the same insertion delay must be matched by
a little hold buffering at ff.

Cells
-----

About 9,700 flops hold per-channel state at 64 channels (151 bits a channel),
3,300 hold group masks and bounds, and about 2,000 sit in the pipelines,
crossings, header slots and counters. At 31.3 um2 a scan flop that is
0.47 mm2. About 65,000 logic cells of 6.6 um2 on average bring the total to
about 80,000 cells and 0.9 mm2. ``CHANNELS`` is set after the first synthesis
to come nearest to the planned size.

Power and IR drop
-----------------

The macros take 96 mW at full access (6 x 8 mW and 8 x 6 mW, the
specification's figures). The cells are estimated at about 35 mW. About 6,000
flops clocked every cycle (the rest behind clock gates) at 12 fF of clock
load each give 19 mW, and 65,000 logic cells at 5 fF and 10% activity give
9 mW, with the rest in flop data and leakage. The block takes about 131 mW,
82 mA at 1.60 V. These are estimates until the power run uses the sustained
workload's activity.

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
density a 0.48 um rail between straps 150 um apart drops about 0.1 mV. The
macros draw up to 5 mA (512x32) and 3.75 mA (256x32) each through their met4
pins, which is why the met4 and met5 shares are the larger ones.

Throughput and stall bound
--------------------------

Each channel drains 4380/65536 bytes per core cycle, 55.6 Mbps, and 64
channels carry 3.56 Gbps. At 64-byte packets that is one descriptor every 15
cycles on average, so the pipeline's one descriptor per cycle covers bursts.
Sixteen entries of 1,518 bytes hold 3.5 ms of a channel's line time.

When the queue manager obeys ``desc_group_ready`` a descriptor of a group that
overlaps no other group cannot stall for room or credit. The status needs 8
free entries and 8 credits on one channel, which covers every descriptor that
can still arrive after it falls: two in the skid buffer, one in the ingress
register, three in stages 1 to 3, one for the status register and one for the
queue manager's reaction. The remaining stalls are these:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Cause
     - Bound
   * - Same-flow follower held by the group bound
     - 1 cycle per follower
   * - Register access to word B, a window record or a queue
     - 1 empty slot per access, at most 1 in 8 cycles
   * - Scrub step that waited 256 cycles
     - 1 empty slot per 256 cycles without a free port-0 cycle on the window
       macros
   * - Overlapping groups, or every channel with room masked by the window
     - until one unmasked channel of the group frees an entry, which takes the
       line time of one packet on it (218 us at 1,518 bytes, 2.36 ms at 16,383 bytes)
       plus the framer's request delay

The last bound holds because the channel that holds the flow's horizon is never
masked for that flow, and a full channel frees an entry once its framer has
sent one packet and asks again.
