=================================
Keelson-DBD ports and registers
=================================

This document gives what you can see at the pins of ``dbd_top`` and through its
registers, in enough detail to write a testbench from it. The design behind it
is in *Keelson-DBD specification*. Every core port is sampled and driven at the
rising edge of ``core_clk``, and every ring port at the rising edge of
``ring_clk``. Every output is a register output, and no path runs from an input
port to an output port without a register.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 6 10 50

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - S
     -
     - core clock, 104 MHz, placed mid-south
   * - ``core_rst_n``
     - in
     - 1
     - S
     - async
     - core reset, active low
   * - ``desc_valid``
     - in
     - 1
     - W
     - core
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - W
     - core
     - the block takes the offered descriptor at this edge
   * - ``desc_flow``
     - in
     - 10
     - W
     - core
     - flow number, 0 to 1,023
   * - ``desc_length``
     - in
     - 14
     - W
     - core
     - packet length in bytes, 1 to 16,383
   * - ``desc_handle``
     - in
     - 24
     - W
     - core
     - buffer handle, returned in the header
   * - ``desc_group_ready``
     - out
     - 64
     - W
     - core
     - bit ``g``: group ``g`` can take descriptors
   * - ``hreq_valid``
     - in
     - 1
     - E
     - core
     - a framer asks for one header
   * - ``hreq_ready``
     - out
     - 1
     - E
     - core
     - the block takes the request at this edge
   * - ``hreq_channel``
     - in
     - 6
     - E
     - core
     - channel of the request (bit 5 is the RF port)
   * - ``hdr_valid``
     - out
     - 1
     - E
     - core
     - a header is offered
   * - ``hdr_ready``
     - in
     - 1
     - E
     - core
     - the framers take the offered header at this edge
   * - ``hdr_data``
     - out
     - 128
     - E
     - core
     - MAC header and buffer handle
   * - ``hdr_channel``
     - out
     - 6
     - E
     - core
     - channel of the header
   * - ``credit_valid``
     - in
     - 1
     - E
     - core
     - a framer returns credit (no back-pressure)
   * - ``credit_channel``
     - in
     - 6
     - E
     - core
     - channel whose credit is returned
   * - ``credit_count``
     - in
     - 4
     - E
     - core
     - credits returned, 1 to 15
   * - ``ring_clk``
     - in
     - 1
     - S
     -
     - register ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - S
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - S
     - ring
     - ``ring_in_data`` holds a frame word
   * - ``ring_in_data``
     - in
     - 16
     - S
     - ring
     - frame word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - S
     - ring
     - ``ring_out_data`` holds a frame word
   * - ``ring_out_data``
     - out
     - 16
     - S
     - ring
     - frame word to the next node
   * - ``scan_en``
     - in
     - 1
     - S
     -
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - S
     -
     - test mode, bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - S
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - S
     -
     - scan chain outputs (tied low in the RTL, driven by the chains after
       stitching)

Port budgets
============

These delays are the specification's, at ss 1.60 V 100 C with 0.3 ns setup
and 40 ps hold uncertainty (60 ps at B0). Every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output loads 10 fF. The column on the
right is what remains inside the block for a path between the pin and its
edge register.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Ports
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
     - Inside the block
   * - ``desc_*``
     - func
     - 0, 4.3 ns
     - 0, 4.3 ns
     - 5.0 ns
   * - ``hreq_*``, ``hdr_*``
     - func
     - 0, 5.3 ns
     - 0, 5.3 ns
     - 4.0 ns
   * - ``credit_*``
     - func
     - 0, 5.3 ns
     -
     - 4.0 ns
   * - ``ring_*``
     - func
     - 0, 20 ns
     - 0, 20 ns
     - 19.7 ns
   * - ``scan_*``, ``test_*``
     - func, shift
     - 0, half the period
     - 0, half the period
     - 19.7 ns
   * - every port
     - shift
     - 0, 20 ns
     - 0, 20 ns
     - 19.7 ns

In ``shift`` both clocks run at 40 ns with ``scan_en`` and ``test_mode`` at 1.

Descriptor link
===============

A descriptor is taken at every edge at which ``desc_valid`` and ``desc_ready``
are both 1. Once the queue manager raises ``desc_valid`` it must hold it and the
descriptor fields until the descriptor is taken.

``desc_ready`` is a register. It is 1 only when ``core_rst_n`` has been
released, the flow memory sweep is done (``STATUS[0]``), ``CTRL.enable`` is 1,
and the ingress has room (it holds two descriptors). It can fall for single
cycles when a register access or the window scrub takes an empty pipeline
slot, and it falls once the pipeline has filled behind a descriptor that
waits in the pick with no eligible channel. While a descriptor waits or is
held in the pick stage, ``desc_ready`` may be 0 in any cycle.

Service latency
---------------

A descriptor taken at edge *t* is charged at edge *t+4* (``CH_DEPTH`` and
``CH_CREDIT`` change there) and written to its queue at edge *t+5*. The
arbiter's eligibility register can show its channel from edge *t+6*, so the
earliest pick that serves it is registered at edge *t+7*. That needs a request
taken by edge *t+5*, tokens of at least zero, a free header slot, no other
pick registered at edge *t+6*, and no pick of the same channel registered
after edge *t+2*. ``hdr_valid`` rises five edges after the pick when the header
register is free, at edge *t+12* at the earliest, so the header is taken at
edge *t+13* at the earliest. A channel's headers leave in the order in which
its descriptors were taken.

A held follower (see ``HELD``) is charged one edge later, and a descriptor
that waits in the pick or behind it is delayed by its wait.

Group status
------------

``desc_group_ready[g]`` is a register. It is 1 when ``CTRL.enable`` is 1, the
sweep is done, and some existing channel of ``GROUP_MASK[g]`` is enabled with
a credit of at least 8 and at least 8 free entries (depth at most 8).

The queue manager may hold a descriptor of group ``g`` on the link at edge *e*
only if it sampled ``desc_group_ready[g]`` = 1 at edge *e-1*. The rule applies
at the first edge at which a descriptor is offered. An offered descriptor is
held until taken, whatever the status. Under this rule a descriptor of a group
that overlaps no other group never waits for room or credit. It can still wait when groups overlap, or when the flow's window masks
every channel that has room. It then waits until an unmasked channel of its
group frees an entry, which takes the line time of one packet on that channel
plus the framer's request delay. The channel that holds the flow's horizon is
never masked for the flow, so such a wait ends while that channel stays in
the group.

Sequence numbers
----------------

Each descriptor takes the sequence number stored in its flow's word B, and the
stored value becomes that number plus one (modulo 2^16). A descriptor of a flow
whose word A has valid = 0 is not queued, produces no header and writes no
horizon to the flow's ``WINDOW`` record. It still advances the flow's sequence
number and is counted in ``DISCARDED``.

Header link
===========

Requests
--------

A request is taken at every edge at which ``hreq_valid`` and ``hreq_ready`` are
both 1. ``hreq_ready`` is a register that is 1 whenever the core is out of reset
and the sweep is done. There is no other back-pressure.

Each request taken at edge *r* adds one to its channel's outstanding count
(``CH_REQUESTS``, 0 to 15) at edge *r+1*. A request that would take the count
above 15 is dropped, so a framer must keep at most 15 requests outstanding per
channel. A request for a channel that does not exist is dropped. Requests are
counted whether or not the channel is enabled.

The window guarantee needs three framer rules. The framer of every channel of
a bonding group keeps a header request outstanding at all times, and the
framers take every header in the cycle in which it is offered (``hdr_ready``
held at 1). Each framer starts a packet on its line a fixed time after it
takes the header, the same on every channel of the group. The block then allows for the time that a
packet waits for its header (*Keelson-DBD specification*, section Window
guarantee). A framer that lets its line idle with a packet queued for longer
delays that packet past its arrival estimate, and the modem can then skip it.
A testbench framer therefore requests without gaps in the window tests.

Service
-------

A channel is eligible for service when it has an outstanding request, at
least one written entry and tokens of at least zero, and is not being served.
The eligibility is a register, one edge behind these conditions, except that a
request taken at edge *r* enters it at edge *r+1*, with its count. A
round-robin arbiter picks at most one eligible channel every other cycle,
in channel-number order after the last winner, wrapping, and only while one of
the five header slots (four buffer entries and the header register) is free.
The first pick after a core reset takes the lowest-numbered eligible channel.
A slot is reserved at the pick and freed when its header is taken. A header
taken at edge *h* frees its slot for a pick registered at edge *h+1*.

A pick registered at edge *p* takes one from the outstanding count at edge
*p+1* and pops the channel's oldest entry. Its dequeue takes one from the
depth, subtracts the packet length from the tokens and adds it to the unsent
bytes at edge *p+3*. The pick produces exactly one header, and ``hdr_valid``
rises with it at edge *p+5* at the earliest. A channel is left out of the pick
from its pick until one cycle after its dequeue, so two picks of one channel
are at least 5 cycles apart. A request on a channel with an empty queue stays
outstanding until an entry arrives.

``hdr_valid`` stays 1, and ``hdr_data`` and ``hdr_channel`` stay unchanged,
until the header is taken with ``hdr_ready``.

Header layout
-------------

Byte 0 of the header is ``hdr_data[127:120]``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Value
   * - 127:120
     - FC
     - 0x01
   * - 119:112
     - MAC_PARM
     - 0x06
   * - 111:96
     - LEN
     - packet length + 6
   * - 95:88
     - EH_TYPE, EH_LEN
     - 0x85 (type 8, length 5)
   * - 87:85
     - priority
     - word A bits 22:20
   * - 84
     - SCC
     - word A bit 29
   * - 83:64
     - DSID
     - word A bits 19:0
   * - 63:48
     - sequence
     - packet sequence number
   * - 47:32
     - HCS
     - CRC over bits 127:48, low byte first
   * - 31:24
     -
     - 0x00
   * - 23:0
     - handle
     - buffer handle

The HCS is CRC-16/X-25 (polynomial 0x1021, initial value 0xFFFF, input and
output reflected, final XOR 0xFFFF) over the ten bytes in ``hdr_data[127:48]``,
byte 0 first. The string "123456789" gives 0x906E. The HCS is sent low byte
first, as the frame check sequence of ITU-T Recommendation X.25 is, which the
DOCSIS 3.0 MAC and Upper Layer Protocols Interface Specification names for the
HCS (section MAC Header Format): ``hdr_data[47:40]`` (header byte 10) holds
bits 7:0 of the result and ``hdr_data[39:32]`` (byte 11) bits 15:8. For
example, header bytes 0 to 9 of 01 06 00 07 85 8B 88 1C 6C 7F give 0x5FC1, sent
as C1 5F. ``hdr_channel`` is the served channel.

Credit returns
==============

A credit return is taken at every edge at which ``credit_valid`` is 1. A
return taken at edge *k* adds ``credit_count`` to the channel's credit at edge
*k+1*, and the credit saturates at 255. The return is dropped when the channel
does not exist, when ``CH_CONFIG.enable`` of the channel is 0 in the cycle
after edge *k*, and while ``core_rst_n`` is low. A count of 0 has no effect.
Each descriptor placed on a channel takes one credit, and a channel with zero
credit is never picked.

Registers
=========

Registers are 32-bit words at 16-bit word addresses, reached through the
register ring. In the table ``c`` is a channel number (0 to 63), ``g`` a group
number (0 to 63) and ``f`` a flow number.

.. list-table::
   :header-rows: 1
   :widths: 12 14 7 9 58

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - CTRL
     - rw
     - 0
     - [0] enable: descriptors are taken only when 1
   * - 0x0001
     - STATUS
     - ro
     - 0
     - [0] flow memory sweep done
   * - 0x0002
     - INFO
     - ro
     - fixed
     - [7:0] ``CHANNELS`` (32), [15:8] ``RING_NODE``
   * - 0x0003
     - CHANNEL_TIME
     - rw
     - 0
     - channel time in bytes. A write loads it and clears the fraction.
   * - 0x0004
     - ACCEPTED
     - ro
     - 0
     - descriptors taken (wraps)
   * - 0x0005
     - DISCARDED
     - ro
     - 0
     - descriptors discarded for a flow with valid = 0 (wraps)
   * - 0x0006
     - HELD
     - ro
     - 0
     - same-flow followers held one cycle by the group bound (wraps)
   * - 0x0007
     - STALLED
     - ro
     - 0
     - cycles in which the pick held a descriptor with no eligible channel
       (wraps)
   * - 0x0008
     - LINE_RATE
     - rw
     - 4380
     - [15:0] channel time added per core cycle, in 2^-16 bytes. A write
       reaches the byte tick and the service allowance one cycle after it is
       stored.
   * - 0x0100 + c
     - CH_CONFIG
     - rw
     - 0
     - [0] channel enable
   * - 0x0140 + c
     - CH_RATE
     - rw
     - 0
     - [15:0] token rate, 2^-16 bytes per core cycle
   * - 0x0180 + c
     - CH_BUCKET
     - rw
     - 0
     - [15:0] bucket depth in bytes
   * - 0x01C0 + c
     - CH_CREDIT
     - rw
     - 0
     - [7:0] framer credit. A write loads the counter one cycle after it is
       stored.
   * - 0x0200 + c
     - CH_DEPTH
     - ro
     - 0
     - [4:0] queue depth, 0 to 16 (charged entries not yet popped)
   * - 0x0240 + c
     - CH_BACKLOG
     - ro
     - 0
     - [19:0] ``lag`` in bytes (queued plus dequeued and not yet sent)
   * - 0x0280 + c
     - CH_TOKENS
     - ro
     - 0
     - tokens in whole bytes, rounded down, signed 32-bit
   * - 0x02C0 + c
     - CH_REQUESTS
     - ro
     - 0
     - [3:0] outstanding header requests
   * - 0x0300 + g
     - GROUP_MASK
     - rw
     - 0
     - bit ``i``: channel ``{g[5], i}`` is in group ``g``, for ``i`` below
       ``CHANNELS/2``
   * - 0x1000 + f
     - FLOW_A
     - rw
     - swept 0
     - flow word A
   * - 0x1400 + f
     - FLOW_B
     - rw
     - swept 0
     - flow word B
   * - 0x1800 + f
     - WINDOW
     - rw
     - swept 0
     - window record (horizon and the channel that holds it)
   * - 0x2000 + q
     - QUEUE
     - rw
     - none
     - descriptor macro word: ``q[10]`` RF port, ``q[9]`` bank, ``q[8]``
       word, ``q[7:0]`` macro address. The word belongs to channel
       ``{q[10], q[7:4], q[9]}`` and slot ``q[3:0]``.

The layouts of the flow words, window records and queue entries are in
*Keelson-DBD specification*, section Memories. Bits not listed read as 0, and
so do group mask bits of channels that do not exist.

Within an RF port, channel index ``i`` keeps its queue in bank ``i[0]`` at
macro address ``{i[4:1], slot[3:0]}``, and word 0 holds entry bits 31:0. At 32
channels, for example, channel 12 (index 12 of port 0) is at ``0x2060`` to
``0x206F`` (word 0) and ``0x2160`` to ``0x216F`` (word 1), and channel 45
(index 13 of port 1) at ``0x2660`` to ``0x266F`` and ``0x2760`` to ``0x276F``.

Every access returns a status: 00 done, 01 unmapped. An unmapped address, any
register of a channel that does not exist, and a ``QUEUE`` word of a channel
that does not exist answer 01, return data 0 to a read and ignore a write. A
write answers with its written data, also at an unmapped address. A write to a
read-only register is ignored and answers 00. An access to ``FLOW_A``,
``FLOW_B`` or ``WINDOW`` waits until the sweep is done.

Software rules
--------------

* Write ``LINE_RATE`` only before traffic starts. A flow's horizon keeps the
  service allowance of the rate at its charge, so the window is guaranteed
  only at a constant line rate.
* Set ``CH_RATE`` no higher than ``LINE_RATE``. The arrival estimate assumes
  that a channel cannot be dequeued faster than its line sends.
* Set ``CH_RATE`` of every channel of a bonding group no lower than
  ``LINE_RATE``, so it equals ``LINE_RATE``. A bucket that runs dry idles the
  line while packets are queued, and the window is then not guaranteed.
* Write ``FLOW_A``, ``FLOW_B`` and ``WINDOW`` only after ``STATUS[0]`` reads 1.
* Write ``FLOW_B`` or ``WINDOW`` of a flow only while the queue manager sends no
  descriptor of that flow, and ``FLOW_A`` only while, in addition, the flow has
  no packet queued.
* Load ``CH_CREDIT`` only while the channel is disabled, then enable it.
* Write ``CHANNEL_TIME`` only before traffic starts, and then write every
  ``WINDOW`` record that is in use. A written record's channel field is never
  masked for the flow, so write the channel of the flow's last packet, or a
  channel outside the flow's group.
* Use ``QUEUE`` only on a channel that is disabled and empty.

Register ring
=============

A frame is four words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Contents
   * - 0
     - header: [15] response, [14] write, [13:12] status, [11:8] 0, [7:0]
       node number
   * - 1
     - register address
   * - 2
     - data [31:16]
   * - 3
     - data [15:0]

* A request (response = 0) with node number ``RING_NODE`` (default 0x10) that
  arrives while the node is idle is taken. It is not forwarded, and
  ``ring_out_valid`` stays 0 in its slots unless buffered words fill them.
* Every other frame is forwarded unchanged, normally one cycle after it
  arrives. A request for this node that arrives while the node is still busy
  with an earlier one is forwarded unchanged, so that the ring master sees it
  return and retries it. The node is busy from taking a request until the last
  word of its response has left. A request for this node whose header arrives
  at the edge that drives the last response word out is still forwarded, and
  one whose header arrives at the next edge, while that word is on
  ``ring_out_data``, is taken.
* The response has response = 1, the write bit of the request, the status,
  node number ``RING_NODE``, the request's address, and the read data (for a
  write, the written data). Its first word goes out in the cycle after an input
  cycle with ``ring_in_valid`` at 0, when no word is waiting to be forwarded.
  Its four words then leave on consecutive cycles.
* Words that arrive while the response is sent are buffered and leave in order
  after it. Forwarding latency can grow to 4 cycles and returns to 1 cycle at
  the next input cycles with ``ring_in_valid`` at 0. No word is lost and no
  frame is split.
* While ``core_rst_n`` is high the response is ready to go within 12 ring
  cycles of the last request word, except that an access to ``FLOW_A``,
  ``FLOW_B`` or ``WINDOW`` also waits for the sweep. It then waits for the
  first free slot as above, so a ring that never leaves an idle input cycle
  delays it without bound. While ``core_rst_n`` is low the request waits.

Resets at the ports
===================

Both resets are asynchronous, active low and must be held low for at least
160 ns (4 ring periods). That length covers both resets alone and together,
from any state and in any cycle of a register transfer between the clocks. The
derivation is in *Keelson-DBD specification*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - ``core_rst_n`` low
     - After ``core_rst_n`` rises
   * - ``desc_ready``
     - 0 at once
     - 0 until the sweep is done (512 core cycles after release) and
       ``CTRL.enable`` is written to 1
   * - ``desc_group_ready``
     - all 0 at once
     - 0 until ``CTRL.enable`` is 1 and a channel qualifies
   * - ``hreq_ready``
     - 0 at once
     - 0 until the sweep is done
   * - ``hdr_valid``
     - 0 at once, a header on the link is lost
     - 0 until a request is served
   * - ``credit_*``
     - returns dropped
     - dropped until the channel is enabled
   * - ring ports
     - not affected, a register access waits
     - the waiting access is served. An access that the core had served
       before the reset but not yet answered is served a second time, and
       only its second answer is returned.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - ``ring_rst_n`` low
     - After ``ring_rst_n`` rises
   * - ``ring_out_valid``
     - 0 at once, a frame being forwarded is cut short
     - 0 until frames are forwarded again
   * - ``ring_in_*``
     - ignored
     - ignored until ``ring_in_valid`` has been 0 for one cycle
   * - core ports
     - not affected
     - not affected. A register access in flight gets no response, because
       the crossing raises no acknowledge for a request that the reset
       dropped. The access may still be performed, so a write in flight may
       or may not take effect.

A descriptor or request offered at the edge at which a reset is asserted may be
lost. The queue manager and the framers are reset with the core. After a core
reset every configuration register, group mask and channel credit is 0, and
the flow words, window records and sequence numbers are zero after the sweep.
The queues are empty.

Simultaneous events
===================

Where two requests meet on one address or resource in one cycle, the outcome
is the one given here. Where the order is free, you check only that the result
is one of the outcomes listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Word A port 0: header builder read and register access
     - The header builder goes first. The register access waits at most 1
       cycle.
   * - Word B or window port 0: pipeline write-back and register access
     - The write-back goes first. The ingress inserts one empty slot and the
       access takes it, within 13 cycles. The ingress may insert the empty
       slot even when port 0 is already free.
   * - Window port 0: write-back, register access and scrub
     - Write-back, then register access, then scrub. A scrub write never
       replaces a horizon that the pipeline or a register write stored after
       the scrub read it.
   * - Flow and window macros port 0: sweep and register access
     - The access waits until the sweep is done, and then takes effect.
   * - Queue port 0: queue write and register access
     - The queue write goes first, and the access takes an empty slot. The
       ingress may insert the empty slot even when port 0 is already free.
   * - Register write to a ``QUEUE`` word and header builder pop of that
       word's channel
     - The write waits while the channel is popped, one cycle per pop.
   * - Register write to ``FLOW_A``, ``FLOW_B`` or ``WINDOW`` of a flow with
       descriptors in the pipeline or packets queued
     - The order is free. In-flight write-backs may overwrite the written
       value, and a descriptor or header of the flow may use the old or the
       new value. The software rules avoid it.
   * - Request counter: request taken and service of the same channel
     - Both apply and the count is unchanged, also at 15. A request taken at
       15 with no service in that cycle is dropped.
   * - Depth: charge and dequeue of the same channel
     - Both apply and the depth is unchanged.
   * - Credit: charge and credit return of the same channel
     - The credit becomes min(255, credit + count - 1).
   * - Credit: ``CH_CREDIT`` load with a charge or credit return in the same
       cycle
     - The loaded value wins, and the charge or return of that cycle is lost.
   * - Credit return and ``CH_CONFIG.enable`` write
     - A return taken at edge *k* counts only if the enable is 1 in the cycle
       after edge *k*. A return taken at the edge that stores the write is
       judged by the new value.
   * - Tokens: refill and dequeue
     - Tokens become min(``CH_BUCKET``, tokens + ``CH_RATE`` - length), in
       2^-16 bytes.
   * - Backlog: charge, dequeue and byte tick
     - All apply. ``lag`` gains the charged length, ``unsent`` gains the
       dequeued length, and the tick takes one byte from both when
       ``unsent`` was not zero. Both saturate at 2^20 - 1.
   * - ``CHANNEL_TIME`` write and byte tick
     - The written value wins, and the tick of that cycle is lost.
   * - ``LINE_RATE`` write and byte tick
     - The new rate is added from the cycle after it is stored.
   * - Ring: forwarding and response insertion
     - Forwarding goes first. The response waits for a free slot.
   * - Ring: request for this node while it is busy
     - The request is forwarded unchanged.
   * - Register write and datapath use of a configuration register
     - A descriptor taken less than 6 cycles before the write is stored may
       use the old or the new value. A descriptor that waits in the pick uses
       the new value from the next cycle. Every descriptor taken after the
       response frame has left the block uses the new value.
   * - ``GROUP_MASK[g]`` write and the group bound
     - The bound of ``g`` becomes the bound of every channel of its RF port
       until the walk next measures ``g``, at most ``33 x (CHANNELS/2 + 1)``
       cycles later (561 at 32 channels). Meanwhile a same-flow follower in
       ``g`` is held one cycle and counted in ``HELD`` when an enabled channel
       of ``g`` lies more than its window less the predecessor's length and
       the service allowance below that bound (*Keelson-DBD specification*,
       section Group bound and hold rule).
   * - Register read of a counter or channel state that changes
     - The value at some edge between the request and the response.
   * - ``CTRL.enable`` cleared while descriptors are offered
     - ``desc_ready`` falls one edge after the store. Descriptors already taken
       are placed and served as usual.
