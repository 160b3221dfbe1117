First routed layouts and the first whole sign-off
==================================================

These runs took the placed design through clock trees, global and detailed routing, the timing
ECO, fill and the GDS merge, and ran the whole sign-off once on a routed layout. Every run used
8 threads unless noted.

Congestion at the first global route
------------------------------------

The first global route of the placed design (commit d52c1d8 flow, layer adjustments of 0.45, 0.35,
0.15 and 0.10 on met1 to met4) started with an overflow of 160,151 tracks on 72,247 gcell edges. The
congestion report put it in three places: the mouths of the flow-column channels, the 60 um gap
between the two flow columns, and the west edge, where the descriptor pins sat in front of
``u_window0`` with only the 40 um west gap between the pins and the macro.

Three changes, each judged at global route on the same netlist:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow after three rounds (tracks)
     - Edges short of tracks
   * - none (placement density 0.55, timing-driven)
     - 84,995
     - 21,830
   * - routability-driven placement at density 0.45
     - 54,305
     - 10,581
   * - timing-driven placement at density 0.35
     - 66,700
     - 15,570
   * - routability-driven at 0.45, adjustments 0.25, 0.20, 0.10, 0.05
     - 16,047
     - 7,499

The descriptor pins were then centred on the flow-column channel nearest the die's middle, with a
span of 240 um. With all three, global routing ended with no gcell edge short of free tracks, and
the detailed route finished with no violation.

route-1: first routed layout (commit a0e7383)
---------------------------------------------

The clock tree gave core_clk a latency of 4.6 to 4.9 ns over 16 levels at ss, because the tree
spans a 3.3 mm die from a pin at the south edge. With the SRAM clock pins on ordinary leaves, the
read path of ``u_flow_b1`` (half a period from the falling edge, into an adder) missed by 0.597 ns
after repair, because that SRAM was clocked 0.46 ns after its capture registers. Moving each SRAM
clock pin up the register tree (two levels for the flow memories, one for the queue memories) took
that path to -0.124 ns and left the SRAM input paths 0.32 ns or more.

Detailed routing took about 8 minutes with no violations and no antenna nets. Slow-corner WNS was
-0.358 ns at the layout's own extraction, hold +0.204 ns at ss and +0.043 ns at ff.

signoff-1: first whole sign-off (route-1 layout, commit a0e7383)
----------------------------------------------------------------

``signoff run signoff/dbd.toml -j 10`` ran every check in both modes at every corner in 74 minutes
(DRC took 74 of them). Most groups passed and only failed on pending rows that no longer matched
(gatesim, coverage, equivalence, rtl, crossings, placement, macros, grid, routing, power, ir, lvs,
corners, parasitics, clocks, mutants). Power was 224.83 mW. The real misses were:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and fix
   * - structure: constant outputs
     - 33 bits of ``hdr_data``
     - fixed header fields; listed under ``[[allow]]`` with their reason
   * - antenna
     - 46 nets, all on ports (``scan_in[0]`` ratio 4506, limit 2774)
     - long wires from the pins; the ports are buffered beside their pins now
   * - electrical: port buffers
     - 48 ports straight into logic
     - ``buffer_ports`` in placement
   * - electrical: slew
     - 195 pins at ss, worst 2.598 ns on ``scan_en`` loads
     - slew and load repair on the global routes, with the case ports and margins
   * - electrical: capacitance
     - 23 pins at ss, SRAM ``dout`` up to 55 fF (limit 27.56)
     - as above
   * - drc
     - 4 npc.2 markers
     - each where an ``and2_0`` abuts an ``o21ai_0``; ``and2_0`` is padded
   * - slack
     - setup -0.391 ns at ss, 32 endpoints
     - the group-bound paths; see below

route-2 and route-4
-------------------

route-2 (commit c5aaf88, in a folder of its own) added the port buffers, the repair margins and the
ECO stage. With slew repair in the ECO, its buffers went in without regard to timing and slowed
the SRAM read paths to -0.925 ns; without it the same routes gave -0.218 ns (TNS -6.34 ns). route-4
(commit 986da92) added the ``and2_0`` padding, and the new placement gave -0.734 ns (TNS -174.4 ns),
hold +0.424 ns at ss and +0.052 ns at ff, no router violations and no antenna nets.

In both, the misses are the group-bound paths of the distributors: ``u_regs`` mask registers and the
distributor's walk registers through the raise and walk logic into ``bound_next`` and the select and
add that load ``bound_pick``, about 40 logic levels. On top of that the register skew of core_clk
after routing is 0.75 ns at ss (the clock report), of which most is the 5% derate on a 6 ns tree
with little common path. The tree is bound to 0.15 ns on estimated wires. A round of the router's
own clock-tree repair on the routed database made the skew worse and was taken back. The fix
needs a register stage in the bound walk, which is a change to ``dbd_distributor``, and a tree with
a longer common trunk.

signoff-2: whole sign-off with --record (route-4 layout, commit 986da92)
-------------------------------------------------------------------------

``signoff run signoff/dbd.toml -j 10 --record`` took 75 minutes and wrote ``runs/signoff.csv``.
24 groups passed, among them DRC (the npc.2 markers are gone), LVS, routing, equivalence, gate
simulation, crossings, power (228.99 mW) and IR drop (1.36%). Its misses:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - slack: setup at ss in func
     - -0.822 ns, 681 of 21,447 endpoints (tt +1.557 ns, ff +2.411 ns; hold +0.067 ns at ff)
   * - antenna
     - 57 nets over their ratio, by 1 to 57%
   * - electrical: slew at ss
     - 1 pin at 1.576 ns against 1.5 ns
   * - clocks: slew at tt
     - 37 register clock pins over 150 ps, worst 161.78 ps
   * - goals
     - bench_desc_accept_pct 99.9 against 100

route-5: tree slew, ECO slew repair and antenna rounds (route-4 placement)
--------------------------------------------------------------------------

This is the flow of commit bf3d8e9 as it stood before its antenna loop counted only new diodes,
run from the route-4 placement. The tree now aims at 0.18 ns of slew at ss, the ECO repairs slew again (with its margin, but no load
margin), and repair_antennas runs with its margin after every route. Checked with ``signoff run
--only antenna,electrical,clocks,slack`` on a copy of the configuration that points at this layout:

.. list-table::
   :header-rows: 1

   * - Item
     - route-4 (signoff-2)
     - route-5
   * - setup at ss
     - -0.822 ns, 681 endpoints, TNS -153.9 ns
     - -0.665 ns, 376 endpoints, TNS -88.5 ns
   * - clocks
     - 2 items fail (tt slew)
     - pass
   * - electrical
     - 1 pin over
     - 3 pins over, worst 1.556 ns (the reset synchronizers' first-stage D pins)
   * - antenna
     - 57 nets
     - 53 nets

route-5's ECO logged the same 320 from repair_antennas in each of three rounds. Its value is
what the call returns for the session so far, and the flow of commit bf3d8e9, which counts only
the change from one round to the next, logged none and gave the same timing to the picosecond
(route-6), so no round added diodes. The sign-off check still reads 53 nets over their ratio. The router's antenna model and the
sign-off's differ on these nets, so the next step is an antenna ECO driven by a check that reads the
ratios as the sign-off does.

route-6 is the flow of commit bf3d8e9 run in full from synthesis (10.4 minutes). It gave the same
figures as route-5: slow WNS -0.576 ns at the layout's own extraction, TNS -85.1 ns, hold +0.436 ns
at ss and +0.102 ns at ff, no router violations.

signoff-3: whole sign-off with --record (route-6 layout)
--------------------------------------------------------

``signoff run signoff/dbd.toml -j 10 --record`` on the route-6 layout, from a checkout of commit
83180ca, took 72 minutes and ended SIGNOFF OPEN: 25 groups passed and every miss was on the pending
list. ``runs/signoff.csv`` is its record, and ``runs/signoff_report.txt`` has excerpts of the
report.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-2 (route-4)
     - signoff-3 (route-6)
   * - setup at ss
     - -0.822 ns, 681 endpoints
     - -0.665 ns, 376 endpoints, TNS -88.5 ns
   * - hold at ff
     - +0.067 ns
     - +0.073 ns
   * - clocks
     - fail (37 pins over 150 ps at tt)
     - pass (122.5 ps)
   * - electrical
     - 1 pin over 1.5 ns
     - 3 pins at 1.556 ns
   * - antenna
     - 57 nets
     - 53 nets
   * - power, IR drop
     - 228.99 mW, 1.36%
     - 234.03 mW, 1.39%

Not run
-------

No RTL change for the bound paths.
