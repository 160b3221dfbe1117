Releases and CI runs
====================

This record keeps the history that the README gave before stepping C0. Each release has its own
record (*Release 1.0*, *Release 1.1*, *Release 1.2*).

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Release
     - Tag, commit
     - What it carries
   * - 1.0
     - v1.0, 487386c
     - A0 signed off (signoff-8 on route-12), B0 still open.
   * - 1.1
     - v1.1
     - A0 and B0 signed off. ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
       0b06d6f rebuilt A0 byte for byte (signoff-10, SIGNOFF PASS with the release bars) and B0 byte
       for byte. B0's sign-off in that run (signoff-11) passed every check but the record, whose
       ``eco_cells`` figure came from the b0-11 layout, so that figure was renewed (``--only
       frozen,goals --record``, commit 0605195) and the B0 sign-off was run again with the release
       bars on the same build (signoff-12, SIGNOFF PASS).
   * - 1.2
     - v1.2, cc87445
     - The same two layouts. ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
       a5cc09b ended with no step failed: A0 and B0 rebuilt byte for byte, signoff-13 (A0) and
       signoff-14 (B0) SIGNOFF PASS with the release bars and the figures of signoff-10 and
       signoff-12, every own check of both revisions passing or missing only as listed, and the
       hand-off views of both written and checked (119 items each). The lock group was not
       applicable there, as the clone stood where no locked limits lie beside it; run on its own
       from the working checkout it passes for both configurations.

CI runs
-------

CI runs ``make ci`` through ``.ci/run``. On commit cc87445 every step ran in one lane and took
2219 s. Commit 4ff90c1 split it into a bench lane at 4 threads and a layout lane at 8; ``.ci/run``
with an empty HOME on a clean clone of that commit passed 21 of 21 steps in 27 minutes 22 s. The
bench lane took 750 s and the flow 1,380 s, ``b0_size`` counted 777 pins over 1.0 ns at ss on the
router's own extraction (the sign-off's reads 567, round 0 of b0-12), within the budget, and the
final DEF was byte for byte route-12's.

Commit 94540ff added the C0 bench (``sim-c0``) to the bench lane and the grid check's defect cases
on A0's layout (``grid_check_defect_a0``) to the layout lane. ``.ci/run`` with an empty HOME on a
clean clone of that commit passed 23 of 23 steps in about 28 minutes 36 s, with other runs on the
machine: the bench lane's ``sim-c0`` took 179 s, the flow 1,436 s, and the final DEF was byte for
byte route-12's.

On a new machine with an empty build folder, ``.ci/run`` with an empty HOME on a clean clone of
commit a5a45a3 passed 23 of 23 steps in about 30 minutes 30 s (2026-12-25, 15:22 to 15:53 UTC),
with bench builds and timing runs of up to 3 threads beside it for some minutes: the bench lane's
steps took 1,039 s
(``signoff-function`` 605 s), the flow 1,465 s. Its final DEF was byte for byte that of ``make gds
THREADS=8`` in the working checkout on the same machine (sha256 c14ba002...0720a). No copy of the
route-12 DEF survived the change of machine, so this rebuild was not compared with it; B0 rebuilt
in the working checkout with its first repair round clean, as in the release runs, and B0's own
target check (``flow/checks/b0.py targets``, run by hand with ``make b0_check``'s arguments) gave
b0-12's figures: 270 added, 200 resized, 0 removed, 0 unchanged cells moved, 6 antenna diodes not
counted, hold buffers 1.380%.

So that later rebuilds can be compared byte for byte, these are the sha256 digests of that
rebuild (``make gds THREADS=8`` then ``make b0 THREADS=8`` from commit 98705d1's layout scripts,
which the later commits up to a5a45a3 do not change):

====================  ================================================================
File                  sha256
====================  ================================================================
A0 final.def          c14ba00271b787f54c55d6f112649a30174450fd675177f896f672e70020720a
A0 final.v            50512bf64c9ae9b935120bc6257ebf7dc977f00bf5e6963e22d28c2c76c4dfda
A0 final.gds          703c6411506eba4a728a4b2d29d2cfad94114bcf970244a6090dc99ff6150789
B0 final.def          7de43fb99151134d32214b2371854ee2e569ffdeb2780c830e053351786920e9
B0 final.v            ccf85199b40ee2505e169cb9c74451ffd971c5e06d936eeaf314bf61411e6ea4
B0 final.gds          d2f9eb1c74ae20ad38f4c6ce3786f4ffb82490004452d8b962dd5c3af4c78bc0
====================  ================================================================

Commit 03fc7b8 carries the RTL with the service allowance and the HCS byte order, C0 out of the
build and the bench merged to twelve sign-off runs. ``.ci/run`` with an empty HOME on a clean clone
of it passed 22 of 22 steps in about 50 minutes (2026-12-26, 12:30 to 13:21 UTC), with nothing else
running on the machine but short probes. The bench lane took 1,346 s (``sim`` 245 s,
``signoff-function`` 926 s, ``signoff-coverage`` 165 s), the layout lane about 50 minutes
(``finish`` 2,334 s, since route-14's repair rounds are never clean by their own 0.01 ns margin and
run all three extractions; ``signoff-early`` 162 s). Its final DEF was byte for byte route-14's.

These are the sha256 digests of route-14 and b0-13 as ``make gds THREADS=8`` and ``make b0
THREADS=8`` built them in the working checkout:

====================  ================================================================
File                  sha256
====================  ================================================================
A0 final.def          1aa1005e53aa2070bebfd53999241d445feff9fc4140a2f150913fc3a3f7f774
A0 final.v            103c338b8194acc6dc3e4e7be107047adb2ee1e14960bf6d431116730daf832e
A0 final.gds          9a2fcab1bec333a2b9f2116d5c7632d3f6af0a97ecd781edb19a13c39f61223a
B0 final.def          48c862a3b70c7e826c8abd7709d1e915bc52ad8657898e2e36521f42b1ae4490
B0 final.v            c9d72f4b72e817fe8cb1795e7fd23d9ba92db2b741a5a92fb228af4406fe3b8a
B0 final.gds          9ee6aad87c155a9acb1417dce8369ec9e6b1c600d1557ec573982b2004d1a614
====================  ================================================================

Commit 4e6efea carries the RTL of the horizon's channel, A0's finish with the in-place repair rounds
and B0's mended rounds. ``.ci/run`` with an empty HOME on a clean clone of it passed 22 of 22 steps in
about 65 minutes (2026-12-26, 18:53 to 19:58 UTC), while a sign-off run (signoff-17) and B0's rounds
ran on the same machine. The bench lane took 1,759 s (``sim`` 318 s, ``signoff-function`` 1,197 s,
``signoff-coverage`` 230 s), the layout lane about 65 minutes (``finish`` 3,255 s, since route-16's
repair rounds are never clean and run all three extractions; ``signoff-early`` 196 s; ``equiv-routed``
40 s). Its final DEF was byte for byte route-16's.

These are the sha256 digests of route-16 as ``make gds THREADS=8`` built it in the working checkout:

====================  ================================================================
File                  sha256
====================  ================================================================
A0 final.def          20d764add2747f8b0cdc31f6bf495b2291181dd86446b3c2e168fe2c56bc73ee
A0 final.v            c2e47ee72becc2dd62da4ece8acd870eb742c00a9b30f0d7c71a7d7222007a99
A0 final.gds          7f58c6267fd40d6e45e398b24579e20c5d250bfb7d62de810944fbe8d87dad4c
====================  ================================================================

Commit 5541814 carries route-17's floorplan, in which each flow word's two banks share a macro row,
and the core reset's second stage clocked two tree levels early. ``.ci/run`` with an empty HOME on a
clean clone of it passed 22 of 22 steps in about 52 minutes (2026-12-26, 23:07 to 23:59 UTC), while
the B0 sign-off (signoff-19) and a bench probe ran on the same machine. The bench lane took 1,714 s
(``sim`` 239 s, ``signoff-function`` 1,259 s, ``signoff-coverage`` 204 s), the layout lane about 52
minutes (``finish`` 2,520 s, with one repair round, since the first repaired layout is clean). Its
final DEF, netlist and GDS were byte for byte route-17's.

These are the sha256 digests of route-17 and b0-16 as ``make gds THREADS=8`` and ``make b0
THREADS=8`` built them in the working checkout:

====================  ================================================================
File                  sha256
====================  ================================================================
A0 final.def          ffdc89b90869aee11120fef48023ff3ddfd034e5c7dd209fc6a7aba10dd41220
A0 final.v            d2233f22a55fb343513fd5dd2b5973304d5d2240eed7c4e78410ca2c033f7f61
A0 final.gds          6668f28c6800f894adbfd4937d603ebbebd715823629586d4a80d5c52b2bdaa1
B0 final.def          c0c8a8941bf79d0ecf4f328f4107f16ef2c399843e83449d75c68b05386b8bae
B0 final.v            33598c719c3ee3686ed336cc68d24fa9f2f13090d730f83c102600175543a561
B0 final.gds          65ef89f427e5c5eeb2dc5e8023aa3192e51ceb5d6cdd43a90ea3a62cc826287e
====================  ================================================================

The same rehearsal on a clean clone of commit acbc67b, which adds only records and documents, passed
22 of 22 steps in about 39 minutes (2026-12-27, 01:43 to 02:22 UTC) with nothing else running
(``signoff-function`` 998 s, ``finish`` 1,814 s), and its final DEF was again route-17's.
