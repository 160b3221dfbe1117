Density near the port registers (place-blk, place-blk2, route-pad)
==================================================================

The plan keeps every placement bin near macro pins and port registers below 70% density, to leave
room for the B0 ECO. The placed check's ``eco_density`` item finds 3 of 874 such bins at 0.70 or
more on route-9 (two west, one east, worst 0.795). Two more means were tried after the port-register
band of route-8a and route-8b, each from the route-9 netlist (commit 66df977's synthesis) on the
flow of commit ebf22ae with one change.

Cause
-----

The floorplan lays a soft blockage over the west strip (x 10.12 to 50.14 um), and the port registers
are held inside it during global placement. Legalization then moves them out: all 113 west registers
sat at x below 25 um before detailed placement, and 80 of them were at x 50 to 75 um after it, two
to a row. On the east edge the crowded bins hold stacks of ``buf_1`` port buffers at the core edge.

Attempts
--------

place-blk and place-blk2 put partial blockages at 50% (``dbBlockage`` with a maximum density) over
the port-register bins, x 10.1 to 97.1 um and y 1316 to 1594 um on the west edge, and x 3215.8 to
3302.8 um and y 494.5 to 1934.4 um on the east. Global placement left the capped areas at only
0.18 and 0.15 average density, so the cap hardly bound there. Kept through detailed placement
(place-blk), the legalizer treated the caps as hard blockages, emptied both areas and piled the cells
just outside them. Removed before legalization (place-blk2), the bins ended as before. The check of
the tap cells also fails under a capped blockage.

route-pad gave each of the 257 port registers and 304 port buffers 8 sites of placement padding on
both sides before detailed placement. It was run through the whole flow at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Bins at 0.70 or more, worst
     - Global-route overflow, first / after repair
     - Setup at global route after repair (ns)
     - Routed result
   * - route-9 (reference)
     - 3 of 874, 0.795
     - 2,945 / 2,842
     - -0.876 (TNS -23.2)
     - route-10 closes (*Repair rounds on the sign-off's extraction*)
   * - place-blk
     - 28 of 855, 0.999
     - 3,142 / 3,127
     - -4.203 (TNS -136.6)
     - not routed
   * - place-blk2
     - 3 of 874, 0.720
     - 2,808 / 2,691
     - -3.135 (TNS -53.2)
     - not routed
   * - route-pad
     - 0 of 868, 0.564
     - 3,888 / 3,926
     - -0.511 (TNS -1.3)
     - ECO +0.051 ns with 1 slew miss; repair rounds +0.040, -0.021, -0.569 ns

The padding holds the bins, but it moves overflow into the middle region (0 tracks over within
200 um of the west and east edges against 102 on route-9, and 3,888 in the middle against 2,843).
There the repair round's reroute of one net, from a ``buf_6`` at (750, 1016) um to a gate 242 um
below it, ran 3.2 mm round the west edge, so the net carried 0.50 pF and the path from
``u_skew_tracker.u_window1`` to ``result_horizon[26]`` missed by 0.569 ns. The padded layout was not
taken, and the miss stays listed as ``place_check.eco_density``. Not tried: a smaller padding, or
padding on the east edge only.
