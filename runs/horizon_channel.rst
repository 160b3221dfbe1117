The horizon's channel, and B0's slew and frozen placement (route-15 to route-17, b0-14 to b0-16)
================================================================================================

Cause
-----

Every arrival that becomes a flow's horizon carries the service allowance ``S``, and the mask
compared every channel of the group with ``H - W``, the channel whose packet set ``H`` included. On
that channel the next packet's estimate is ``A_P + L_F``, below ``H - W = A_P + S - W`` whenever
``L_F + W < S``, so the flow's next packet waited up to ``S`` bytes of line time after the channel
drained, and every descriptor behind it waited too. A packet queued behind the one that set the
horizon leaves the line after it, so it cannot land outside the window there.

Fix
---

The window record holds the horizon in bits 25:0, a byte time compared with ``T`` modulo 2^26, and
the channel that holds it in bits 31:26. A charge that replaces the horizon moves it to the picked
channel. The distributors leave that channel out of the stored limit, and the picked channel out of
the forwarded limit of the next cycle (*Keelson-DBD specification*, sections Window mask and Window
guarantee). The first version compared a horizon with the arrival directly in 26 bits, which kept
a record more than about 2^25 less the extent behind ``T`` instead of replacing it. Bench run
``wrap`` caught that, and horizon and arrival are now compared as distances from ``T``.

Bench and models
----------------

Part ``horizonchannel`` of bench run ``followers`` plays the cases, each on the RTL before the fix
(commit 99171f8) and after it (commit 872fe6f), with the same bench and model:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Before
     - After
   * - Pair of 64-byte packets, window 0, 16 descriptors of another group behind
     - 1,086 cycles, ``STALLED`` +1,066
     - 19 cycles, ``STALLED`` +0, ``HELD`` +1
   * - The same behind one, two and three 1,000-byte packets of another flow
     - 15,836, 30,793 and 45,746 cycles
     - 19 cycles each
   * - Burst of 12 descriptors of one flow on an idle channel
     - 5,391 cycles
     - 17 cycles, ``HELD`` +11
   * - Windows of 0 and 4, lengths 60 to 66, a deep second channel
     - follower on the deep channel (14 entries)
     - follower behind its predecessor
   * - ``LINE_RATE`` 65,535, window 1,000, 40-byte pairs, a channel 100,002 bytes deep
     - followers on the deep channel (12 entries)
     - followers behind their predecessors, ``HELD`` +3

All 14 bench runs pass on commit 872fe6f but the listed burst miss. In run model-4 the message model,
with the horizon's channel and windows of 0 to 3 bytes, keeps the order property, and a new invariant
shows that the rule without the exemption leaves a descriptor waiting beside a free horizon channel.
Both unsound exemptions tried (every channel whose backlog reaches the horizon less ``S``, and the
shallowest channel) break the order property (*Protocol models*, run model-4).

Layout of A0
------------

The A0 flow was run from synthesis at 8 threads. route-15 is the first RTL of the fix, route-16 that
of commit 872fe6f. Both were more crowded after global routing than route-14 (3,811 and 4,355 tracks
of overflow before detailed routing, against 958), and both started the repair rounds short of
setup. On route-16 the group-mask registers' wires into the distributors and the backlog registers
of distributor 1 fill most of the crowded grid cells of the global router's report.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - After global route and repair (ns)
     - Routed ECO stage (ns)
     - Repair rounds on the sign-off's extraction (ns, pins over 1.5 ns)
   * - route-14
     - 82,175
     - -0.512
     - +0.020
     - +0.007, +0.007, +0.008 (0)
   * - route-15
     - 81,176
     - -4.138
     - -0.121
     - +0.005 (9), -0.191 (6), -0.209 (6); -0.191 kept
   * - finish-15r
     - route-15's ECO stage
     -
     -
     - +0.005 (9), +0.046 (0), clean
   * - route-16
     - 81,241
     - -2.558
     - -0.202
     - -0.207 (49), -0.207 (0), see below
   * - route-17
     - 81,241
     - -0.801
     - -0.033
     - +0.001 (22), +0.011 (0), clean

route-15's rounds buffered the slow nets with repair buffers whose new nets the router led round the
crowded channels between the SRAMs. One scan net from ``load_slew111587`` to
``u_flow_stage.last_b_data[2]`` ran from the channel between the west macro columns to the die's west
edge, and its load saw 2.81 ns. finish-15r ran B0's rounds on route-15's ECO stage: drivers are
swapped in place, strong buffers stand beside drivers, and nets still slow are split on their own
routes before any other buffering. It was clean after one repair, so A0's finish now runs that way
(commit 6aae388), with the nets behind tie cells timed as the sign-off times them.

route-16's rounds mend every transition but leave one path 0.207 ns short:

::

    u_flow_stage.u_flow_b1.u_macro/dout1[16]   11.245   (falling-edge read)
    rebuffer10494/Y  inv_16, 0.379 pF            11.791   wire of 1.35 mm down the west channel
    _107203_/A1      transition 0.760 ns         12.112
    _107203_/X       a221o_4                     12.803
    ... adder of the window and the length ...
    u_flow_stage.result_offset[14]/D             14.972   required 14.765, slack -0.207

Splitting such wires on their routes was tried in the rounds. Split before the timing repair
(finish-16), the split nets kept the extraction of their whole wire, the repair took them for slower
and resized 6,575 cells, and the run was stopped. Split after it (finish-16a), short nets of the
distributors' paths were split too and the worst path fell to -0.440 ns. Limited to loads more than
500 um from their driver (finish-16b), a split on a queue macro's read path gave -0.268 ns. The
splitting was taken out again, and the miss is listed with its next step in signoff/pending.

route-17 (flow of commit 0695aab) mends both misses in the floorplan and the clock tree, from the same
netlist. The two banks of word B stood in the south and north rows of the west column, so the bank
select of the 32 read bits sat 1.35 mm from one of them. They now share the south row (``u_flow_b0``
west, ``u_flow_b1`` east), and word A's banks share the north row, with the window records between.
The core reset's second stage stood by the reset pin on the south edge, on a leaf 0.87 ns later than
the capture registers of its worst recovery paths, so it now hangs two tree levels above its leaf.
The early clock of one register is left out of the clock report's register skew and held to its own
window (item ``early_registers``). Global routing overflowed on 2,595 tracks, against 4,355 on
route-16, and the worst slack after global routing and repair was -0.801 ns, against -2.558 ns.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - route-16
     - route-17
   * - Setup, sign-off's extraction after the rounds
     - -0.207 ns (``u_flow_b1`` read into ``result_offset``)
     - +0.011 ns (``u_skew_tracker.channel_time[0]`` to ``u_distributor0.eligible[10]``)
   * - Recovery
     - -0.064 ns on 6 endpoints (signoff-17)
     - +0.178 ns (signoff-18)
   * - Clock arrival of the reset's second stage, capture register
     - 6.373, 5.500 ns
     - 5.90, 5.83 ns
   * - Register skew, clock report
     - 0.612 ns
     - 0.621 ns without the reset stage, which leads the mean by 0.647 ns

The repair rounds were clean after the first repair. The router's own extraction of the final layout
reads -0.035 ns on 16 endpoints in the distributors, where the sign-off's reads +0.012 ns; the rounds
stop at the first round that the sign-off's extraction finds clean, so the routed check lists that
figure. signoff-18, the whole sign-off of route-17 at commit 0695aab with the pending rows brought
to it, passed every group but the record, whose figures had not been written (the run had no
``--record``). signoff-20 ran it again with ``--record`` at commit d1716a3 and ends SIGNOFF PASS,
with the same figures: setup +0.012 ns and recovery +0.178 ns at ss, hold +0.131 ns at ff, worst
transition 0.990 ns at ss on an SRAM address pin, 234.5 mW and 1.42% of IR drop (estimates). The
own checks of route-17 pass or miss only as listed: routed (the router's own extraction), placed
(4 of 866 bins at 0.70 or more, worst 0.765), clock report (register skew 0.621 ns at ss), scan
flush and reset runs on the final netlist, and the routed netlist's equivalence proof.

signoff-17 ran the sign-off's timing, electrical, routing, antenna, power and IR groups on route-16.
Every group passes but slack: setup at ss -0.207 ns on the path above, and recovery at ss -0.064 ns on
6 of 8,594 endpoints behind the core reset (route-14 met recovery with 0.62 ns). The worst transition
is 0.948 ns at ss, power 233.4 mW and IR drop 1.45% (estimates on the typical-only SRAM views). Both
misses are listed in signoff/pending. The route-16 own checks give a register skew of 0.612 ns at ss
(listed) and 7 of 868 placement bins at 0.70 or more, worst 0.765 (listed).

B0
--

B0's two failures of signoff-16 were traced and mended on a copy of route-14 (b0-14, the rounds of
commits 4a39c49 and 6db2d5d):

* *Moved start cells.* An in-place swap keeps a cell's transform origin, so a wider cell mirrored in x
  (MY or R180) grew to the left over its neighbour, and legalization then moved it. All 19 moved cells
  of b0-13 were such swaps. The swap now restores the DEF origin, so every swapped cell grows to the
  right where its room was measured, and every start cell is locked around each legalization.
* *Transitions behind tie cells.* The 10 pins over 1.0 ns lay on one tie-low tree through three
  buffers. The router's timer gives no drive transition behind a constant and leaves constant pins out
  of its checks (0.433 ns at ``load_slew67613/A``), while the sign-off times every arc (1.093 ns). A
  rising case on every tie output while the rounds judge transitions gives 1.095 ns on the same
  extraction, and the rounds then buffer the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-13
     - b0-14
   * - Added, resized
     - 79, 95
     - 80, 95
   * - Start cells moved (sign-off's frozen check)
     - 19
     - 0
   * - Worst transition at ss (sign-off)
     - 1.093 ns, 10 pins over 1.0 ns
     - 0.951 ns
   * - Setup, hold (sign-off)
     - +0.029, +0.116 ns
     - +0.029, +0.113 ns
   * - Hold buffers
     - 1.234%
     - 1.234%

b0-15 ran the mended rounds on route-16 at 4 threads. Its first three rounds read -0.207 ns of setup
and +0.083 ns of hold on the sign-off's extraction, 28 pins over 1.0 ns before the first repair and
none after it, and no start cell moved, having added 55 cells and resized 2. It carries A0's setup
miss, and its sign-off was not run.

On b0-14 the sign-off's groups electrical, frozen, placement, antenna, routing, slack, corners,
parasitics, clocks, sdc, constrained and exceptions pass, as do ``make b0_check`` and
``make b0_grid_check``. B0's own check now also holds resized cells to their place (it passed b0-13's
19 moved cells before) and B0's own figures time the nets behind tie cells (11 pins over 1.0 ns on
b0-13, against 0 before). No whole B0 sign-off was run on b0-14.

b0-16 ran B0's rounds on route-17 at 8 threads. The start read +0.011 ns of setup and +0.111 ns of
hold on the sign-off's extraction, with two pins over the 1.0 ns limit (scan and test nets live); the
first repair added 33 cells and resized 2, and the next round was clean (+0.011 ns, +0.112 ns, no
pin over). signoff-19, the whole B0 sign-off with ``--record``, ends SIGNOFF PASS:

::

    slack setup/func/ss_100C_1v60: pass, 0.011863 ns (at least 0), u_skew_tracker.channel_time[0]$_DFF_PP0_/Q to u_distributor0.eligible[10]$_DFFE_PP0P_/D
    slack hold/func/ff_n40C_1v95: pass, 0.11237 ns (at least 0)
    electrical slew/func/ss_100C_1v60: pass, 0 pins over; worst u_flow_stage.u_flow_b0.u_macro/addr0[7] 0.932 ns (at most 1)
    frozen placement: pass, 0 changes
    SIGNOFF PASS dbd_b0: 30 passed; not applicable: rebuilt, levels, faults, record

B0's own checks on b0-16 pass: 35 cells added or resized, no start cell moved, hold buffers 1.237%
of the cell area, the supply grid equal to A0's on every layer, the scan flush and reset runs on its
netlist, and its routed netlist proved equal to the RTL. Its clock report lists the same register
skew as A0's (0.621 ns at ss).
