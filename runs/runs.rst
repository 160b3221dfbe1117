Runs
====

Synthesis rows give the slack of the synthesis report, which uses ideal clocks and nets without buffers.
Each run's record gives the synthesis estimate of the layout beside it. Synthesis does not time hold, and
it has no routing, so those columns are empty for it. Area includes the 14 SRAM macros (3,232,931 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
     - Cells
   * - synth-1
     - 2026-12-23
     - 63d86ee, RTL not yet committed
     - synthesis
     - -6.029
     - -20,405.7
     -
     -
     -
     - 4,284,162
     - 122,075
   * - synth-3
     - 2026-12-23
     - 0668caa
     - synthesis
     - -2.835
     - -4,986.9
     -
     -
     -
     - 3,925,235
     - 81,120
   * - place-1
     - 2026-12-23
     - 0668caa netlist, layout scripts not yet committed
     - placement
     - 0.394
     - 0.0
     -
     -
     -
     - 4,017,502
     - 90,135
   * - place-2
     - 2026-12-23
     - 94c62a7
     - placement
     - 0.388
     - 0.0
     -
     -
     -
     -
     -
   * - place-3
     - 2026-12-23
     - 14680d6
     - placement
     - 0.044
     - 0.0
     -
     -
     -
     -
     -
   * - route-1
     - 2026-12-23
     - a0e7383
     - detailed routing
     - -0.358
     - -
     - 0.043
     - 0 edges short
     - 0
     - -
     - -
   * - signoff-1
     - 2026-12-23
     - a0e7383 (route-1)
     - whole sign-off
     - -0.391
     - -3.758
     - 0.045
     - -
     - 4 (npc.2)
     - 937,480 cells only
     - 81,106 synthesized
   * - route-4
     - 2026-12-23
     - 986da92
     - detailed routing
     - -0.734
     - -174.4
     - 0.052
     - 0 edges short
     - 0
     - -
     - -
   * - signoff-2
     - 2026-12-23
     - 986da92 (route-4)
     - whole sign-off
     - -0.822
     - -153.9
     - 0.067
     - -
     - 0
     - 966,306 cells only
     - 111,242 placed
   * - route-5
     - 2026-12-23
     - bf3d8e9, route-4 placement
     - detailed routing, --only sign-off
     - -0.665
     - -88.5
     - -
     - -
     - -
     - -
     - -
   * - route-6
     - 2026-12-23
     - bf3d8e9
     - GDS
     - -0.576
     - -85.1
     - 0.102
     - 0 edges short
     - 0
     - -
     - -
   * - signoff-3
     - 2026-12-23
     - 83180ca (route-6)
     - whole sign-off
     - -0.665
     - -88.5
     - 0.073
     - -
     - 0
     - 1,033,056 cells only
     - 110,885 placed
   * - route-7a
     - 2026-12-23
     - 9d34400
     - detailed routing and ECO
     - -0.658
     - -0.889
     - 0.132
     - -
     - 0
     - -
     - 83,194 synthesized
   * - route-7b
     - 2026-12-24
     - b5e819c, clock tree without skew bound, platform extraction
     - detailed routing and ECO rounds
     - 0.146
     - 0.0
     - 0.136
     - -
     - 0
     - -
     - -
   * - route-7c
     - 2026-12-24
     - b5e819c, skew bound kept
     - detailed routing and ECO rounds
     - -0.041
     - -0.273
     - 0.125
     - -
     - 0
     - -
     - -
   * - route-7d
     - 2026-12-24
     - 2467cf0 with the kit's extraction rules, aim 0.15 ns
     - detailed routing and ECO rounds
     - -0.141
     - -0.141
     - 0.132
     - -
     - 0
     - -
     - -
   * - route-7e
     - 2026-12-24
     - 9c661df (die 3321.12 x 2214.08 um)
     - GDS
     - 0.043
     - 0.0
     - 0.132
     - -
     - 0
     - -
     - -
   * - route-7f
     - 2026-12-24
     - route-7e with a tie cell for each load
     - ECO
     - -0.089
     - -
     - 0.118
     - -
     - 0
     - -
     - -
   * - route-8a
     - 2026-12-24
     - 50de926, port-register band and 400 um wire cut
     - detailed routing, stopped
     - -
     - -
     - -
     - 6,795 tracks over adjusted capacity
     - -
     - -
     - -
   * - route-8b
     - 2026-12-24
     - route-8a without the wire cut
     - ECO, stopped
     - -2.344 (round 1)
     - -
     - -
     - 8,745 tracks over adjusted capacity
     - -
     - -
     - -
   * - route-9a
     - 2026-12-24
     - frozen die, ECO with 10% slew margin
     - ECO
     - -0.709
     - -
     - 0.124
     - -
     - 0
     - -
     - -
   * - route-9b
     - 2026-12-24
     - frozen die, ECO on the platform's extraction
     - ECO
     - -0.061
     - -
     - 0.130
     - -
     - 0
     - -
     - -
   * - route-9
     - 2026-12-24
     - 66df977
     - GDS
     - 0.047
     - 0.0
     - 0.124
     - -
     - 0
     - -
     - -
   * - signoff-4
     - 2026-12-24
     - 298bc74 (route-9)
     - whole sign-off
     - -0.017
     - -0.017
     - 0.119
     - -
     - 0
     - 963,900 cells only
     - 83,180 synthesized
   * - route-10
     - 2026-12-24
     - 6b514bf
     - GDS, repair round on the sign-off's extraction
     - 0.055
     - 0.0
     - 0.119
     - -
     - 0
     - -
     - -
   * - signoff-5
     - 2026-12-24
     - 6b514bf (route-10)
     - whole sign-off, FAIL: every check passed, but the pending rows of slack and electrical had nothing left under them, so the command asked for their removal
     - 0.055
     - 0.0
     - 0.119
     - -
     - 0
     - 964,010 cells only
     - 83,180 synthesized
   * - signoff-6
     - 2026-12-24
     - 129e079 (route-10), the two pending rows removed
     - whole sign-off with --record, PASS, 29 groups
     - 0.055
     - 0.0
     - 0.119
     - -
     - 0
     - 964,010 cells only
     - 83,180 synthesized
   * - place-blk
     - 2026-12-24
     - ebf22ae with partial blockages kept
     - global route
     - -4.203
     - -136.6
     - -
     - 3,127
     - -
     - -
     - -
   * - place-blk2
     - 2026-12-24
     - ebf22ae with partial blockages before legalization
     - global route
     - -3.135
     - -53.2
     - -
     - 2,691
     - -
     - -
     - -
   * - route-pad
     - 2026-12-24
     - 6b514bf with port-register padding
     - GDS, repair rounds
     - -0.569
     - -
     - 0.129
     - 3,926
     - 0
     - -
     - -
   * - route-11
     - 2026-12-24
     - d517d48 (transition repaired to 1.0 ns)
     - GDS, repair rounds
     - 0.025
     - -
     - 0.095
     - -
     - 0
     - -
     - -
   * - signoff-7
     - 2026-12-24
     - d517d48 (route-11), stopped after slack
     - whole sign-off, partial
     - -0.024
     - -0.050
     - -
     - -
     - -
     - -
     - -
   * - b0-2
     - 2026-12-24
     - b0 stage of ebf22ae with wire and setup changes, on route-10
     - ECO round 2, stopped by shorts
     - -1.059
     - -
     - 0.103
     - -
     - 7 nets
     - -
     - -
   * - b0-3
     - 2026-12-24
     - repair rounds of 575e7e9, on route-10
     - ECO round 1, stopped
     - -1.147
     - -
     - 0.099
     - -
     - 0
     - -
     - -
   * - route-12
     - 2026-12-24
     - f4da4de
     - GDS, repair round on the sign-off's extraction
     - 0.055
     - 0.0
     - 0.119
     - -
     - 0
     - -
     - -
   * - signoff-8
     - 2026-12-24
     - 392198f (route-12)
     - whole sign-off
     - 0.055
     - 0.0
     - 0.119
     - -
     - 0
     - 964,005 cells only
     - 83,180 synthesized
   * - b0-5
     - 2026-12-24
     - repair rounds of 306754b (swaps in place only over 1.0 ns), on route-12
     - ECO round 2
     - -0.199
     - -
     - 0.099
     - -
     - 0
     - -
     - -
   * - b0-6
     - 2026-12-24
     - as b0-5, swaps over 0.95 ns and buffers beside drivers, on route-12
     - ECO round 2, round 1 kept
     - -0.140
     - -
     - 0.099
     - -
     - 0
     - -
     - -
   * - b0-7
     - 2026-12-24
     - as b0-6, buffers beside drivers only where the driver dominates, on route-12
     - ECO round 1, stopped
     - -0.952
     - -
     - 0.099
     - -
     - 0
     - -
     - -
   * - b0-8
     - 2026-12-24
     - as b0-7, and splits on the global route's guides, on route-12
     - ECO round 2
     - -1.261
     - -
     - 0.099
     - -
     - 0
     - -
     - -
   * - b0-9
     - 2026-12-24
     - 306754b (splits on the routed wires), on route-12
     - ECO round 2
     - -2.059
     - -
     - 0.099
     - -
     - 0
     - -
     - -
   * - b0-10
     - 2026-12-24
     - a9d4795, on route-12
     - ECO round 3, round 2 kept
     - 0.030
     - -
     - 0.099
     - -
     - 0
     - -
     - -
   * - b0-11
     - 2026-12-24
     - a02ca21, on route-12
     - ECO round 1, clean
     - 0.033
     - -
     - 0.099
     - -
     - 0
     - -
     - -
   * - signoff-9
     - 2026-12-24
     - a02ca21 (B0, b0-11)
     - whole B0 sign-off, FAIL on 33 pins of one constant net
     - 0.034
     - -
     - 0.099
     - -
     - 0
     - 968,036 cells only
     - 83,180 synthesized
   * - b0-12
     - 2026-12-24
     - da6f3de, on route-12
     - ECO round 1, clean
     - 0.018
     - -
     - 0.099
     - -
     - 0
     - -
     - -
   * - signoff-10
     - 2026-12-24
     - 0b06d6f, clean checkout (A0 rebuilt, DEF equal to route-12)
     - whole A0 sign-off with the release bars, PASS
     - 0.055
     - -
     - 0.119
     - -
     - 0
     - 964,005 cells only
     - 83,180 synthesized
   * - signoff-11
     - 2026-12-24
     - 0b06d6f, clean checkout (B0 rebuilt, DEF equal to b0-12)
     - whole B0 sign-off with the release bars, FAIL on the record only
     - 0.020
     - -
     - 0.099
     - -
     - 0
     - 968,332 cells only
     - 83,180 synthesized
   * - signoff-12
     - 2026-12-24
     - 0605195, the clone of signoff-11 with its B0 build
     - whole B0 sign-off with the release bars, PASS
     - 0.020
     - -
     - 0.099
     - -
     - 0
     - 968,332 cells only
     - 83,180 synthesized
   * - signoff-13
     - 2026-12-24
     - a5cc09b, clean checkout (A0 rebuilt, DEF equal to route-12)
     - whole A0 sign-off with the release bars, PASS (lock not applicable: the clone stood where no locked limits lie beside it)
     - 0.055
     - -
     - 0.119
     - -
     - 0
     - 964,005 cells only
     - 83,180 synthesized
   * - signoff-14
     - 2026-12-25
     - a5cc09b, the same clone (B0 rebuilt, DEF equal to b0-12)
     - whole B0 sign-off with the release bars, PASS (lock not applicable, as for signoff-13)
     - 0.020
     - -
     - 0.099
     - -
     - 0
     - 968,332 cells only
     - 83,180 synthesized
   * - c0-sim-1
     - 2026-12-25
     - this commit (C0 patches on b506acc's RTL)
     - ``make sim-c0``: 15 runs pass, burst 37 cycles for 32 on each RF port (listed)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - model-c0-1
     - 2026-12-25
     - this commit
     - ``make model``: both models pass with the A0 and the C0 rule
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c0-eco-1
     - 2026-12-25
     - this commit, earlier ECO settings
     - C0 ECO, detailed route stopped
     - -
     - -
     - -
     - 19,264
     - 41,397
     - -
     - 1,269 added
   * - c0-eco-3
     - 2026-12-25
     - this commit, earlier ECO settings
     - C0 ECO, detailed route stopped
     - -
     - -
     - -
     - 8,559
     - 5,496
     - -
     - 625 added
   * - c0-eco-4
     - 2026-12-25
     - this commit, earlier ECO settings
     - C0 ECO routed, 20 violations after the clean passes
     - -
     - -
     - -
     - 5,304
     - 20
     - -
     - 625 added
   * - c0-eco-5
     - 2026-12-25
     - this commit, earlier ECO settings
     - C0 ECO routed, violations left
     - -
     - -
     - -
     - 5,113
     - 101 after the stage
     - -
     - 594 added
   * - c0-eco-6
     - 2026-12-25
     - this commit
     - C0 ECO routed, violations left at one macro corner
     - -
     - -
     - -
     - 4,908
     - 24 after the stage, 6 after repair passes
     - -
     - 594 added
   * - c0-eco-13
     - 2026-12-25
     - this commit, scratch copy of the ECO script
     - C0 ECO, corner square taken from the global route, stopped
     - -
     - -
     - -
     - -
     - 84 to 188
     - -
     - 594 added
   * - c0-eco-14
     - 2026-12-25
     - this commit, scratch copy of the ECO script
     - C0 ECO, wires of nets that only gain pins kept
     - -
     - -
     - -
     - 4,908
     - 57 after the stage
     - -
     - 594 added
   * - c0-eco-15
     - 2026-12-25
     - this commit, the layout tool's own ECO command
     - C0 ECO, first detailed route
     - -
     - -
     - -
     - 3,869 to 4,083
     - 6,631 and 9,797
     - -
     - 592 added
   * - route-13
     - 2026-12-26
     - 10167b5 (flow of release 1.2)
     - GDS, repair rounds on the sign-off's extraction, setup missed
     - -0.210
     - -
     - 0.127
     - -
     - 0
     - -
     - 82,343 synthesized
   * - route-14
     - 2026-12-26
     - aa089a1 (flow of release 1.2)
     - GDS, repair rounds on the sign-off's extraction
     - 0.008
     - -
     - 0.136
     - -
     - 0
     - -
     - 82,175 synthesized
   * - model-3
     - 2026-12-26
     - 1dec736
     - ``model/murphi/run.sh`` and its mutants: both models pass, 15 of 15 mutants caught
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - b0-13
     - 2026-12-26
     - e7e9046, B0 repair rounds on route-14
     - ECO round 1 clean on the sign-off's extraction
     - 0.029
     - -
     - 0.113
     - -
     - 0
     - 948,293 cells only
     - 79 added, 95 resized
   * - signoff-15
     - 2026-12-26
     - e7e9046, working checkout (route-14)
     - whole A0 sign-off with ``--record``, PASS
     - 0.007
     - -
     - 0.136
     - -
     - 0
     - 946,540 cells only
     - 82,161 synthesized
   * - signoff-16
     - 2026-12-26
     - be95fc5, working checkout (b0-13)
     - whole B0 sign-off with ``--record``, FAIL on 10 pins over 1.0 ns and 19 moved start cells
     - 0.029
     - -
     - 0.116
     - -
     - 0
     - 948,293 cells only
     - 82,161 synthesized
   * - route-15
     - 2026-12-26
     - first RTL of the horizon's channel (before commit 872fe6f), flow of commit 99171f8
     - GDS, repair rounds on the sign-off's extraction, setup and transition missed
     - -0.191
     - -
     - 0.136
     - 3,811 after global route
     - 0
     - -
     - 81,176 synthesized
   * - finish-15r
     - 2026-12-26
     - route-15's routed ECO stage, rounds with swaps in place and buffers at drivers and on routes
     - repair rounds clean on the first repair
     - 0.046
     - -
     - 0.136
     - -
     - 0
     - -
     - 81,176 synthesized
   * - model-4
     - 2026-12-26
     - 29c26ed
     - ``model/murphi/run.sh`` and its mutants: both models pass (pipeline at windows of 0 and 2), 20 of 21 mutants caught
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route-16
     - 2026-12-26
     - 872fe6f, flow of 6aae388
     - GDS, in-place repair rounds on the sign-off's extraction, setup missed (listed)
     - -0.207
     - -
     - 0.103
     - 4,355 after global route
     - 0
     - -
     - 81,241 synthesized
   * - finish-16
     - 2026-12-26
     - route-16's ECO stage, long wires of failing paths split before the timing repair
     - stopped after the first repair (6,575 cells resized on the split nets' stale extraction)
     - -
     - -
     - -
     - -
     - -
     - -
     - 1,840 added
   * - finish-16a
     - 2026-12-26
     - route-16's ECO stage, slow wires of failing paths split after the timing repair
     - first repair judged, then stopped
     - -0.440
     - -
     - 0.103
     - -
     - 0
     - -
     - -
   * - finish-16b
     - 2026-12-26
     - as finish-16a, only loads more than 500 um from their driver
     - first repair judged, then stopped
     - -0.268
     - -
     - 0.103
     - -
     - 0
     - -
     - -
   * - b0-14
     - 2026-12-26
     - 6db2d5d's rounds, B0 on a copy of route-14
     - ECO round 1 clean on the sign-off's extraction; sign-off groups run pass
     - 0.029
     - -
     - 0.113
     - -
     - 0
     - -
     - 80 added, 95 resized
   * - signoff-17
     - 2026-12-26
     - 4e6efea, working checkout (route-16)
     - sign-off groups for timing, electrical, routing, antenna, power and IR; FAIL on slack (setup and recovery at ss, listed)
     - -0.207
     - -
     - 0.105
     - -
     - 0
     - -
     - 81,241 synthesized
   * - b0-15
     - 2026-12-26
     - 4e6efea's rounds, B0 on route-16, 4 threads
     - three rounds judged on the sign-off's extraction, setup missed as in A0, no start cell moved; not signed off
     - -0.207
     - -
     - 0.083
     - -
     - 0
     - -
     - 55 added, 2 resized in the first three rounds
   * - route-17
     - 2026-12-26
     - 872fe6f, flow of 0695aab
     - GDS, repair rounds on the sign-off's extraction, clean after one repair
     - 0.011
     - -
     - 0.131
     - 2,595 after global route
     - 0
     - -
     - 81,241 synthesized
   * - signoff-18
     - 2026-12-26
     - 0695aab, working checkout (route-17)
     - whole sign-off, every group passes but the record (run without ``--record``)
     - 0.012
     - -
     - 0.131
     - -
     - 0
     - -
     - 81,241 synthesized
   * - b0-16
     - 2026-12-26
     - 0695aab's rounds, B0 on route-17, 8 threads
     - ECO round 1 clean on the sign-off's extraction
     - 0.011
     - -
     - 0.112
     - -
     - 0
     - -
     - 33 added, 2 resized
   * - ci-17
     - 2026-12-26
     - clean clone of 5541814
     - ``.ci/run`` with an empty HOME, 22 of 22 steps in about 52 minutes beside signoff-19
     - 0.011
     - -
     - 0.131
     - -
     - 0
     - -
     - final DEF byte for byte route-17's
   * - signoff-19
     - 2026-12-26
     - 5541814, working checkout (b0-16)
     - whole B0 sign-off with ``--record``, SIGNOFF PASS
     - 0.012
     - -
     - 0.112
     - -
     - 0
     - -
     - 35 added or resized
   * - views-17
     - 2026-12-27
     - d1716a3, working checkout (route-17, b0-16)
     - ``make views views_check views_check_defect``: 119 of 119 view items pass for A0 and for B0, 20 of 20 defect cases caught
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-20
     - 2026-12-27
     - d1716a3, working checkout (route-17)
     - whole A0 sign-off with ``--record``, SIGNOFF PASS
     - 0.012
     - -
     - 0.131
     - -
     - 0
     - -
     - 81,241 synthesized
