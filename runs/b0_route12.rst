B0 on the route-12 layout (b0-5 to b0-12)
=========================================

B0 was built again on the signed-off route-12 layout with a transition repair that adds as few
new nets as it can (flow/resize.tcl, used by the repair rounds under ``TUNE_RESIZE_IN_PLACE``, which
``make b0`` sets). Before the repair's own buffering, each round:

1. swaps the driver of each net over 0.95 ns for a stronger cell of its kind where the larger cell
   fits at the same origin, so no cell moves and no net is added;
2. gives each slow load of a tie net a tie cell of its own;
3. puts a buf_16 beside the driver of each remaining net whose slew is mostly the driver's (from
   b0-10: the buffer of its kind with the lowest worst slew over both nets; from b0-11: only on
   nets of up to 0.35 pF);
4. splits the rest with a buf_16 on a grid cell halfway along the net's own routed wires (b0-8: on
   the global route's guides, nearest the straight-line halfway point).

The nets that these steps mended are held from the repair's own buffering in that round; from
b0-10 they, and every net whose wires run more than 100 um outside the box of its pins, are also
held from setup and hold repair, and B0 has three repair rounds instead of two. All runs
started from the same A0 copy (route-12, flow of commit f4da4de) at 8 threads, with B0's
constraints and every start cell held to its place. Figures are the router's timer on the
sign-off's extraction of each round (tune.sh), at ss for setup and slew (scan controls live) and
at ff for hold with 60 ps of uncertainty. The run directories were not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Run
     - Steps used
     - Round 0 repair
     - Round 1: setup, pins over 1.0 ns
     - Round 2: setup, pins over 1.0 ns
   * - b0-5
     - 1 (nets over 1.0 ns only), 2
     - 109 swapped, 1 tie copy, 198 buffers, 45 hold buffers
     - -1.196 ns, 28 (1 load)
     - -0.199 ns, 12
   * - b0-6
     - 1 (nets over 0.95 ns), 2, 3 on every net left
     - 200 swapped, 102 drive buffers, 6 buffers, 41 hold buffers
     - -0.140 ns, 39
     - -0.369 ns, 39
   * - b0-7
     - 1, 2, 3 only where the driver's slew dominates
     - 200 swapped, 90 drive buffers, 14 buffers, 41 hold buffers
     - -0.952 ns, 30
     - stopped
   * - b0-8
     - 1, 2, 3, 4 on guides
     - 200 swapped, 90 drive buffers, 12 route buffers, 6 buffers, 41 hold buffers
     - -0.349 ns, 16
     - -1.261 ns, 10 (1 load)
   * - b0-9
     - 1, 2, 3, 4 on the routed wires (commit 306754b)
     - 200 swapped, 1 tie copy, 90 drive buffers, 12 route buffers, 6 buffers, 76 setup buffers,
       41 hold buffers
     - -0.442 ns, 14
     - -2.059 ns, 4 (1 load)
   * - b0-10
     - as b0-9, with sized drive buffers and led-round nets held (commit a9d4795)
     - 200 swapped, 1 tie copy, 90 drive buffers (6 smaller than buf_16), 12 route buffers,
       6 buffers, 70 setup buffers, 31 hold buffers; 211 nets held as led round
     - +0.030 ns, 8
     - +0.030 ns, 5 (round 3: +0.030 ns, 6)
   * - b0-11
     - as b0-10, drive buffers only up to 0.35 pF (commit a02ca21)
     - 200 swapped, 1 tie copy, 75 drive buffers (6 smaller), 27 route buffers, 6 buffers,
       71 setup buffers, 31 hold buffers; 211 nets held as led round
     - +0.033 ns, 0: clean
     - not run (the first clean round is final)
   * - b0-12
     - as b0-11, and tie cells for the loads of heavy buffered constants (commit da6f3de)
     - 200 swapped, 1 tie copy, 32 constant ties, 75 drive buffers (6 smaller), 27 route buffers,
       6 buffers, 97 setup buffers, 31 hold buffers; 212 nets held as led round
     - +0.018 ns, 0: clean
     - not run

Hold stays at +0.099 ns at ff in every round. Round 0 is the A0 copy itself: +0.055 ns, 567 pins
over 1.0 ns with the scan controls live. ``signoff run signoff/dbd_b0.toml --only frozen`` on the
round-1 layout of b0-6 passed 9 of 9 items (ports, pins, pin order, outline, clock tree, logic,
placement, met5 and via4 unchanged) with 150 cells added, 200 resized, 0 moved and 2,227 nets
rerouted.

What the paths showed
---------------------

Swapping in place mends 189 of the 290 nets over 0.95 ns with no new net and no move, and every
round keeps 0 router violations and 0 antenna nets. Up to b0-9, the worst setup paths of each round
ran through nets that A0 already routes round the crowded middle region. Of route-12's signal nets,
257 have wires more than 100 um outside the box of their pins (a scan of the routed wires), and 25
go more than 100 um (up to 741 um) outside the box of their global routes: the router led them
round the channels
between the SRAMs and round the exits of those channels at x 733 to 793 um and near x 1476 um. A
buffer added to such a net takes over part of its old wire:

- in b0-5 and b0-7 a buffer that the repair placed in the 60 um channel between the skew-tracker
  SRAMs (near x 778 um) or on the straight line across the middle drove 0.43 to 0.45 pF;
- in b0-6 and b0-8 the path to ``u_flow_stage.u_flow_a1.u_macro/csb1`` runs through net65582,
  which A0 routes for 2.1 mm (east to x 2171 um and back) between pins 303 um apart; in b0-8 the
  buffer on its guides kept the whole detour on its output net (2.3 mm of wire, 1.53 ns);
- in round 1 of b0-9 all five failing paths (worst -0.442 ns) pass net62966, routed 2.1 mm
  (to x 2029 um) between pins 222 um apart; the round-0 setup repair put a buffer at the channel's
  east exit, and the net kept the detour to reach it (0.52 pF, 1.28 ns);
- in round 2 of b0-9 a buffer of the repair's own buffering took over 3.3 mm of net6355's detour
  round the west edge (0.56 pF, 2.39 ns at its output), for -2.059 ns.

Removing the wires of the 25 worst of these nets from route-12 and routing them again (an
experiment outside the flow) left an overflow of 77 in global routing and 25 router violations
after 8 minutes, so the detours are the router's answer to crowded regions, not leftovers of an
early pass. From b0-10 the repairs leave such nets to the split on their own wires, and setup held
at +0.030 ns through every round.

Two more causes came from the drive buffers. A buf_16 beside a nor4_1 left the gate at 1.11 to
1.12 ns (b0-8, b0-9), because the gate is too weak for the buffer's input; in a session on the A0
copy a buf_2 brought both nets of those gates to 0.36 ns and under, so from b0-10 the buffer is
chosen by the timer. In round 1 of b0-10 a buf_16 beside the driver kept all 87 nets of up to
0.35 pF under 0.95 ns, and 8 of the 15 heavier ones went over it; the three nets left over 1.0 ns
through b0-10's later rounds carry 0.40 to 0.57 pF behind such a buffer. From b0-11 those nets are
split on their wires instead, and its first round is clean.

b0-11 and its sign-off (signoff-9)
----------------------------------

b0-11 ran ``make b0`` at 8 threads with the flow of commit a02ca21 on the route-12 copy, in a build
folder of its own later moved to build/dbd_b0 (the build folder holds no path). Its first round
was clean on the sign-off's extraction (+0.033 ns at ss, +0.099 ns at ff, no pin over 1.0 ns
with the scan controls live). ``make b0_check`` passed (217 added, 200 resized, 0 unchanged
cells moved, hold buffers 1.381% of the cell area) and ``make equiv-b0`` proved it EQUIVALENT.

signoff-9 is ``signoff run signoff/dbd_b0.toml --record -j 8`` on b0-11, from a checkout of commit
a02ca21 with edits to run records only: SIGNOFF FAIL, 29 groups passed and electrical failed. All
33 pins over 1.0 ns, in both modes at ss, lie on one net: ``load_slew92565``, a buf_6 that A0's
repair put on a tie-low net, carries the constant to 32 ``pick_one_hot`` registers of the two
distributors over 0.43 pF, and the sign-off read 1.32 ns at its output and 1.449 ns at those
registers' D pins. The repair rounds' timer gives a net whose value is constant no transition (0 at
that output), so no round saw it. Every other item passed, among them setup +0.034 ns at ss
(func), hold +0.099 ns at ff, frozen 9 of 9 (212 cells added, 200 resized, 0 moved, 3,081 nets
rerouted), power 233.6 mW, IR drop 1.42% on VPWR and 1.31% on VGND, DRC and LVS. Its figures are
the B0 rows of runs/signoff.csv.

b0-12
-----

From commit da6f3de a constant net of more than 0.35 pF whose driver is not a tie cell gets a tie
cell beside each load, and the buffer stays without loads; on the A0 copy this moves exactly the
32 loads of ``load_slew92565``. b0-12 ran ``make b0`` at 8 threads with that flow in a build folder
of its own. Its first round is clean on the sign-off's extraction: +0.018 ns of setup at ss,
+0.099 ns of hold at ff with 60 ps of uncertainty, no pin over 1.0 ns with the scan controls live,
no load miss, 0 router violations and 0 antenna nets. On it:

- ``make b0_check``: 276 cells added and 200 resized (476 of 2,500), 0 unchanged cells moved or
  removed, hold buffers 1.380% of the cell area (all cells that hold repair named, A0's included),
  3 of 3 passed;
- ``make equiv-b0``: EQUIVALENT, the B0 netlist with scan held off against the frozen RTL (no
  patch in eco/);
- ``make scan_flush xreset`` with the B0 netlist: 16 of 16 chains flush, 4 of 4 reset sequences
  leave every control output known;
- ``signoff run signoff/dbd_b0.toml --only frozen,structure,electrical,lvs`` on it (from a checkout
  of commit 0b06d6f, with edits to run records only): 4 of 4 groups passed; no pin over 1.0 ns at
  ss, worst 0.939 ns on an SRAM address pin; frozen 9 of 9 with 270 cells added, 200 resized,
  0 moved and 3,192 nets rerouted.

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit 0b06d6f rebuilt B0 byte for
byte equal to b0-12 (DEF and netlist). Its B0 sign-off (signoff-11) passed all 30 checks but the
record, because the B0 figures of runs/signoff.csv came from b0-11: ``eco_cells`` 470 against the
recorded 412. After ``signoff run signoff/dbd_b0.toml --only frozen,goals --record`` on b0-12
renewed the figures of those two groups (the other recorded B0 figures stay those of b0-11), the whole B0 sign-off with the release bars ran again on that build (signoff-12),
as *Release 1.1* records. signoff-11's figures: setup +0.020 ns at ss, +1.923 ns at tt, +2.678 ns
at ff; hold +0.099 ns at ff, +0.201 ns at tt, +0.449 ns at ss; 0 pins over 1.0 ns (worst 0.939 ns
at ss); 270 cells added, 200 resized, 0 moved, 3,192 nets rerouted; power 233.6 mW; IR drop 1.42%
on VPWR and 1.31% on VGND; 0 DRC violations, LVS passed.

Own checks on b0-12 after release 1.1
-------------------------------------

Run on the b0-12 build (the release clone's B0, byte for byte b0-12) from commit 191dfbc:

- ``make b0_clock_report`` (the clock report with B0's constraints): 11 passed, 2 failed, both
  the listed ``register_skew`` miss. ``core_clk`` registers 5.387 to 6.147 ns at ss (mean 5.696,
  skew 0.760 ns) and 2.053 to 2.385 ns at ff (mean 2.187, skew 0.332 ns); SRAM clock pins 0.181 ns
  ahead of the register mean at ff, within the report's 0.5 ns; ``ring_clk`` skew 0.037 ns at ss
  and 0.015 ns at ff. A0 on route-12: 0.763 and 0.334 ns. The tree is A0's, unchanged by the frozen
  check; the cause of the 3 ps difference was not traced.
- ``make views_check`` with the early clock tree delay ordered by corner: 119 of 119 items on the
  b0-12 views and on the route-12 views; ``tests/cases/views/defects.sh`` on the route-12 views:
  20 of 20 defects caught. The timing models' ``core_clk`` clock tree delay, early to late, is
  5.110 to 6.361 ns at ss, 2.836 to 3.512 ns at tt and 1.879 to 2.292 ns at ff (A0: 5.130 to
  6.382, 2.842 to 3.519 and 1.877 to 2.291 ns).

The placed check is not run on B0: it judges the placement stage, which B0 does not have.

``make b0 b0_check b0_clock_report`` with ``B0_BUILD`` set to an empty folder, from commit 07fd406
(B0's steps on content stamps) and route-12's build as A0, took about 18 minutes at 8 threads: the
final DEF, netlist and GDS are byte for byte those of b0-12, the first repair round was clean
(+0.018 ns at ss, +0.099 ns at ff, no pin over 1.0 ns), b0_check passed 3 of 3 and the clock
report read the figures above. A second ``make b0_check`` on that folder ran only the check.
