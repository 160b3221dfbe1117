Release 1.0
===========

Release 1.0 is the commit that adds this record, tagged v1.0. A0 is signed off and goes out from
the route-12 layout. B0 is not built to its limits, so it goes out as an open item, with the misses
listed in signoff/pending and in the README.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration or script
     - Verdict
     - Run
   * - A0, ``signoff run signoff/dbd.toml``
     - SIGNOFF PASS, 29 groups passed, none open
     - signoff-8, route-12
   * - B0, ``signoff run signoff/dbd_b0.toml``
     - not run: B0 is not built to its limits (``b0.build`` in signoff/pending)
     - b0-2, b0-3, b0-4
   * - Routed check (``make routed_check``)
     - pass, 10 figures
     - route-12
   * - Placed check (``make place_check``)
     - pass with one listed miss (``eco_density``, 3 of 874 bins, worst 0.795)
     - route-12
   * - Clock report (``make clock_report``)
     - pass with one listed miss (``register_skew``, 0.763 ns at ss, 0.334 ns at ff)
     - route-12
   * - Scan flush (``make scan_flush``)
     - pass, 16 of 16 chains
     - route-12
   * - Reset check (``make xreset``)
     - pass, 4 of 4 sequences
     - route-12
   * - Equivalence of the routed netlist (``make equiv-routed``)
     - EQUIVALENT, with scan held off
     - route-12
   * - Hand-off views of A0 (``make views_a0 views_check_a0 views_check_defect``)
     - pass, 117 items; 20 of 20 defects caught
     - route-12
   * - B0 check defects (``make b0_check_defect``)
     - pass, every defect caught
     - -
   * - Testbench (``make sim``)
     - 13 runs pass, ``burst`` a listed miss
     - local run of .ci/run on a clean clone of 64a9dbe

What was run and what was not
-----------------------------

route-12 was built by ``make finish`` at 8 threads with the flow of commit f4da4de, from the
synthesized netlist onwards (synthesis was not run again, since the RTL and synthesis script were
unchanged). signoff-8 ran from a checkout of commit 392198f, whose later commits change documents,
run records and pending rows only. The own checks and the views ran on that layout with the make
targets named above.

No single ``make signoff`` was run on a clean checkout of the release commit: with the layout runs
of this session it would have taken about three hours, and B0's part of it cannot pass. Instead,
``.ci/run`` ran on a clean clone of commit 64a9dbe, whose flow and constraints are those of the
release, at 8 threads: 19 of 19 steps passed in about 36 minutes (synthesis and layout to the final
DEF in 1,334 s), and its final DEF is byte for byte that of route-12, so the signed-off layout is
rebuilt from the sources. Its repair rounds read -0.021 ns and then +0.055 ns, as route-12's did.

Not run: the B0 sign-off, B0's own checks (``b0_check``, ``equiv-b0``) on a finished B0 layout,
B0's hand-off views, and ``signoff run --release``, which needs both configurations to sign off.
