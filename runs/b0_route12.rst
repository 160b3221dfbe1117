B0 on the route-12 layout (b0-5 to b0-8)
========================================

B0 was built again on the signed-off route-12 layout with a transition repair that adds as few
new nets as it can (flow/resize.tcl, used by the repair rounds under ``TUNE_RESIZE_IN_PLACE``, which
``make b0`` sets). Before the repair's own buffering, each round:

1. swaps the driver of each net over 0.95 ns for a stronger cell of its kind where the larger cell
   fits at the same origin, so no cell moves and no net is added;
2. gives each slow load of a tie net a tie cell of its own;
3. puts a buf_16 beside the driver of each remaining net whose slew is mostly the driver's;
4. splits the rest with a buf_16 on a grid cell halfway along the net's own routed wires (b0-8: on
   the global route's guides, nearest the straight-line halfway point).

The nets that these steps mended are held from the repair's own buffering in that round. All four
runs started from the same A0 copy (route-12, flow of commit f4da4de) at 8 threads, with B0's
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

Hold stays at +0.099 ns at ff in every round. Round 0 is the A0 copy itself: +0.055 ns, 567 pins
over 1.0 ns with the scan controls live. ``signoff run signoff/dbd_b0.toml --only frozen`` on the
round-1 layout of b0-6 passed 9 of 9 items (ports, pins, pin order, outline, clock tree, logic,
placement, met5 and via4 unchanged) with 150 cells added, 200 resized, 0 moved and 2,227 nets
rerouted.

What the paths showed
---------------------

Swapping in place mends 189 of the 290 nets over 0.95 ns with no new net and no move, and every
round keeps 0 router violations and 0 antenna nets. The worst setup paths of each round run through
nets that A0 already routes round the crowded middle region: in b0-5 and b0-7 a buffer that the
repair placed in the 60 um channel between the skew-tracker SRAMs (near x 778 um) or on the straight
line across the middle drove 0.43 to 0.45 pF, because its new net was led round the SRAMs; in b0-6
and b0-8 the path to ``u_flow_stage.u_flow_a1.u_macro/csb1`` runs through net65582, which A0
routes for 2.1 mm (east to x 2157 um and back) between pins 303 um apart, so a buffer beside its
driver (b0-6) or on its guides (b0-8, whose guides stay near the pins) does not shorten the wire.
The halfway point on the routed wires (step 4 as flow/resize.tcl now has it) puts those buffers in
the middle of the detour (near x 2156 um); it was measured in a session without routing (15 pins
over 1.0 ns left before the repair's own buffering) but its B0 run (b0-9) was stopped before its
first round ended, when the session's time ran out.

Open
----

B0 is not built to its limits and has no whole sign-off run. The next step is the b0-9 run of the
committed stage, then a whole ``signoff run signoff/dbd_b0.toml`` on its best round.
