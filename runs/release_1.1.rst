Release 1.1
===========

Release 1.1 adds the signed-off B0 to release 1.0 (tag v1.0, commit 487386c, record in
*Release 1.0*), which went out with B0 open. Its verdicts come from one
``make signoff SIGNOFF_ARGS=--release THREADS=8`` on a fresh clone of commit 0b06d6f, with an empty
build folder, on 2026-12-24. That run rebuilt A0 from the sources (synthesis, layout, repair rounds
and GDS), ran the project's own checks on it and the A0 sign-off with the release bars, then built
B0 on A0's routed database, ran B0's own checks and the B0 sign-off with the release bars.
The tag v1.1 is on the commit that adds this record; it and the commits between it and 0b06d6f
change documents, run records and signoff/pending only, apart from commit 0605195, which renews
B0's recorded ``eco_cells``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration or script
     - Verdict
     - Run
   * - A0, ``signoff run signoff/dbd.toml --release`` (signoff-10)
     - SIGNOFF PASS, 30 groups passed (record among them: 17 of 17 figures within their bars of
       runs/signoff.csv), not applicable: frozen, rebuilt, levels, faults
     - this run
   * - B0, ``signoff run signoff/dbd_b0.toml --release`` (signoff-11)
     - SIGNOFF FAIL: 30 groups passed, record failed on ``eco_cells`` 470 against 412 recorded from b0-11; setup +0.020 ns at ss, hold +0.099 ns at ff, 0 pins over 1.0 ns (worst 0.939 ns)
     - this run
   * - Routed check (``make routed_check``)
     - pass, 10 figures: setup +0.055 ns and hold +0.119 ns on the sign-off's extraction
     - this run
   * - Placed check (``make place_check``)
     - pass with one listed miss (``eco_density``, 3 of 874 bins, worst 0.795)
     - this run
   * - Clock report (``make clock_report``)
     - pass with one listed miss (``register_skew``, 0.763 ns at ss)
     - this run
   * - Scan flush (``make scan_flush``)
     - pass, 16 of 16 chains
     - this run
   * - Reset check (``make xreset``)
     - pass, 4 of 4 sequences
     - this run
   * - Equivalence of the routed netlist (``make equiv-routed``)
     - EQUIVALENT, with scan held off
     - this run
   * - B0, ``signoff run signoff/dbd_b0.toml --release`` again (signoff-12)
     - SIGNOFF PASS, 31 groups passed, not applicable: rebuilt, levels, faults
     - after B0's recorded eco_cells was renewed, on this run's B0 build
   * - ``make b0``
     - pass: first repair round clean on the sign-off's extraction (+0.018 ns at ss, +0.099 ns at ff, no pin over 1.0 ns); DEF and netlist byte for byte those of b0-12
     - this run
   * - B0 targets (``make b0_check``)
     - pass, 3 of 3: 276 added, 200 resized (476 of 2,500), 0 unchanged cells moved, hold buffers 1.380% of cell area
     - this run
   * - Equivalence of B0 (``make equiv-b0``)
     - EQUIVALENT, the B0 netlist with scan held off against the frozen RTL
     - this run

The run ended with ``make`` failing on ``signoff-b0`` alone. The figures of B0's frozen and goals
groups were then renewed from b0-12 (``signoff run signoff/dbd_b0.toml --only frozen,goals
--record``, commit 0605195, ``eco_cells`` 412 to 470); the other recorded B0 figures (setup slack,
cell area and wire length among them) stay those of b0-11. Then on the clone, pulled to that commit with its build kept,
``signoff run signoff/dbd_b0.toml --release -j 8`` ran again (signoff-12): SIGNOFF PASS,
31 groups passed (record: 18 of 18 figures within their bars), not applicable: rebuilt, levels,
faults, with the same figures as signoff-11.

The rebuilt A0 final DEF is byte for byte that of route-12, the layout of signoff-8. The rebuilt B0 final DEF and netlist are byte for byte those of b0-12.

What was run and what was not
-----------------------------

Outside this run, on the same layouts: the hand-off views (``make views_a0 views_check_a0`` on
route-12 and ``make views_b0 views_check_b0`` on b0-12, 117 items each), ``make
views_check_defect`` (20 of 20 defects caught, route-12), the scan flush and reset check on the B0
netlist (``make scan_flush xreset`` with b0-12's netlist: 16 of 16 chains, 4 of 4 sequences), and
``make b0_check_defect``. CI (``make ci``) does not build B0.

Not run: the own clock report and placed check on B0 (its tree and its start cells are A0's, held
by the sign-off's frozen check), and the testbench runs beyond those the sign-off's bench group
makes.

The commits after 0b06d6f change documents, run records (runs/signoff.csv among them) and
signoff/pending only.

After release 1.1
-----------------

Commits 48468d3 and 191dfbc, after the tag, add the clock report on the B0 layout to ``make
signoff`` (``make b0_clock_report``) and order the timing models' early clock tree delay by corner
in the views check. Neither changes the RTL, a constraint, a layout script or a sign-off
configuration, and no ``make signoff`` was run on them. Run on the release's builds (b0-12 and
route-12): the B0 clock report passes with its listed ``register_skew`` miss (0.760 ns at ss,
0.332 ns at ff), and ``make views_check`` passes 119 items on each revision's views
(*B0 on the route-12 layout*, section Own checks on b0-12 after release 1.1).
