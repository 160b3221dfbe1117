First placement
===============

These runs took the synthesized netlist through floorplan, power grid and placement with scan
(``make place``, 8 threads, on 2026-12-23). The last run used the netlist of synth-3 (commit
0668caa, ``CHANNELS`` = 32, 81,120 cells). The earlier runs used the 64-channel netlist of 142,226
cells, before ``CHANNELS`` was set. Timing is at the slow corner with ideal clocks, the functional
constraints (uncertainty, 5% OCV derate and the SRAMs' 10% derate) and wires estimated from placement.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3312.96 x 2208.64 um (3:2)
   * - Starting utilization
     - 55.04% (692,304 um2 of cells and 3,232,931 um2 of macros over 7,131,389 um2)
   * - Utilization after placement
     - 56.3% without taps, 57.2% with them (90,135 cells)
   * - Region widths, west to east
     - gap 40.0, flow 1426.5, middle 686.3, queue 1019.8, header strip 120.1 um
   * - Scan chains
     - 15 core chains of 672 or 673 flops, ring chain of 215
   * - WNS and TNS (func)
     - +0.394 ns and 0
   * - Bins near macro pins and port registers over 70%
     - 4 of 869, worst 0.925
   * - Run time
     - floorplan 2.4 s, power grid 1.5 s, placement 82 s (1.2 GB)

Seven of the ten worst endpoints are the flow stage's ``result_offset`` registers, fed from port 1
of the word B macros, whose read data follows the falling edge. The others are the distributor's
pick and lag registers and a token bucket:

::

    0.394 u_flow_stage.u_flow_b0.u_macro -> u_flow_stage.result_offset[13]
    0.534 u_distributor0.pick_one_hot[4] -> u_distributor0.bound_pick[19]
    0.602 u_distributor0.g_channel[14].g_present.lag_q[1] -> ...lag_q[11]
    0.605 u_regs.g_channel[37].g_exists.rate_value[1] -> u_token_bucket.g_channel[37].g_present.tokens[29]

Decisions
---------

The first runs put the descriptor input registers 2 mm east of their pins, beside their loads in
the middle region, and packed them among the token buckets. The plan budgets each port to a
register at its own edge, so the placement now fixes the 257 port registers beside their pins
during global placement and frees them for legalization.

The flops are swapped for their scan twins under the same names. The functional constraints were
read before the swap, so their exceptions still pointed at the removed flops and were lost. The ring
crossing then showed as a 1.96 ns miss, and global placement and repair worked on it. The
constraints are now read after the swap.

Setup repair after legalization was added, because the paths across the distributors had weak
drivers on long wires (a ``nand2_1`` driving 0.069 pF at a 1.1 ns slew).

.. list-table::
   :header-rows: 1

   * - Run (64 channels unless noted)
     - WNS (ns)
     - TNS (ns)
     - Bins over 70%
     - Worst bin
   * - density caps of 50% where bins pass 0.5 after global placement
     - -2.409
     - -875.8
     - 6 of 882
     - 0.887
   * - port registers at their edges
     - -3.947
     - -2,990.1
     - 6 of 858
     - 0.833
   * - setup repair after legalization
     - -2.283
     - -313.8
     - 4 of 863
     - 0.822
   * - constraints read after the scan swap
     - +0.485
     - 0
     - 6 of 864
     - 0.848
   * - 32 channels
     - +0.394
     - 0
     - 4 of 869
     - 0.925

The first three rows timed with the lost exceptions, so their slack is not comparable with the last
two.

Open items
----------

The 32-channel outline is 2.2 mm tall, and the east queue column (four 256x32 macros with 100 um
channels) does not fit below the keep-out with each top edge on the 6.9 um grid. It needs 6.3 um more.
The queue rows are therefore stacked off the grid (top edges 4.0, 5.4, 6.8 and 1.3 um above a grid
line), with a 30 um edge at the south, instead of 40. Routing at such offsets overflowed on another
sky130 block, so global routing must be checked at the queue channels.

Four bins still pass 70%. The worst is at the west edge, where the descriptor registers and
the flow stage share the channel rows below window record 0 (60 to 85 um, 836 to 861 um).

The 6 mW and 8 mW macro figures were not used here. A static drop estimate on this placement, with
the Liberty's default activity (149 mW) and each met5 strap fed at both ends of the block, gave
1.33% on VPWR and 1.46% on VGND. This estimate rests on the typical-only SRAM model.

The check of the placed design passes all 13 items, and the defect case fails it as expected
(``make place_check place_check_defects``). On its first run on this design the check itself failed
twice: its keep-out test compared coordinates without a tolerance, and its chain walk did not pass
through the inverter pairs that setup repair puts on scan data nets. Both are fixed. The early
sign-off run on ``3_place.def`` passed lock, exceptions, constrained, sdc and the tap rule.

Not run: clock tree, routing, hold, the shift mode and the full sign-off.
