Release 1.2
===========

Release 1.2 carries the layouts of release 1.1 (route-12 for A0, b0-12 for B0) unchanged, with a
``make signoff`` that now also runs the clock report, the scan flush and the reset check on B0 and
ends with the hand-off views of both revisions and their check. Since release 1.1 (tag v1.1) the
commits change make rules (B0's steps and the views redo themselves on the content of their
inputs), the views check (early clock tree delay ordered by corner), documents and run records;
no RTL, constraint, layout script or sign-off configuration changed.

Its verdicts come from one ``make signoff SIGNOFF_ARGS=--release THREADS=8`` on a fresh clone of
commit a5cc09b, with an empty build folder, from 2026-12-24 22:22 to 2026-12-25 00:38 UTC (about
2 hours 16 minutes). The run ended with ``signoff: own checks, sign-off and views of A0 and B0 done,
failed: none``. The tag v1.2 is on the commit that adds this record; the commits between it and
a5cc09b change documents, run records and the text of one row of signoff/pending only.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration or script
     - Verdict
   * - A0, ``signoff run signoff/dbd.toml --release`` (signoff-13)
     - SIGNOFF PASS, 29 groups passed (record: 17 of 17 figures within their bars); not
       applicable: lock, frozen, rebuilt, levels, faults. Setup +0.055 ns at ss, hold +0.119 ns
       at ff, power 233.6 mW
   * - Routed check, placed check, clock report, scan flush, reset check, equivalence of the
       routed netlist
     - pass; the placed check and the clock report with their listed misses (``eco_density``,
       ``register_skew``); scan flush 16 of 16 chains, reset check 4 of 4 sequences, EQUIVALENT
       with scan held off
   * - ``make b0``
     - pass; the first repair round clean; DEF and netlist byte for byte those of b0-12
   * - B0 targets (``make b0_check``)
     - pass, 3 of 3: 476 added or resized of 2,500, 0 unchanged cells moved, hold buffers 1.380%
   * - Clock report on B0 (``make b0_clock_report``)
     - pass with the listed ``register_skew`` miss
   * - Scan flush and reset check on the B0 netlist (``make b0_netsim``)
     - pass: 16 of 16 chains, 4 of 4 sequences
   * - Equivalence of B0 (``make equiv-b0``)
     - EQUIVALENT, the B0 netlist with scan held off against the frozen RTL
   * - B0, ``signoff run signoff/dbd_b0.toml --release`` (signoff-14)
     - SIGNOFF PASS, 30 groups passed (record: 18 of 18 within their bars, frozen 9 of 9 with
       270 added, 200 resized); not applicable: lock, rebuilt, levels, faults. Setup +0.020 ns at
       ss, hold +0.099 ns at ff with 60 ps
   * - Hand-off views (``make views views_check views_check_defect``)
     - pass: 119 of 119 items on each revision's views, 20 of 20 defects caught

The rebuilt A0 final DEF is byte for byte that of route-12, and the rebuilt B0 final DEF and
netlist are byte for byte those of b0-12, so every figure equals that of signoff-10 and
signoff-12.

What was run and what was not
-----------------------------

The lock group was not applicable in signoff-13 and signoff-14: the clone stood in a folder with no
locked limits beside it. ``signoff run --only lock`` for both configurations, on a checkout of
commit 73d78b3 whose limits, constraints and configurations equal those of a5cc09b, passed (2 of 2
and 1 of 1 items). CI (``make ci``) does not build B0. Not run in this release: the placed check on
B0 (B0 has no placement stage) and the testbench runs beyond those of the sign-off's bench group
and of CI.
