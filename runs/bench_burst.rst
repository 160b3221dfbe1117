Bench run burst on the current RTL (sim-burst-1)
================================================

``make sim`` at commit 2853edb (the RTL of the layouts route-12 and b0-12), 2026-12-24, in the
simulator at 4 build threads: 13 bench runs passed, 0 failed, and ``burst`` failed as the listed
miss ``sim.burst``. The figures below are the run's own log lines.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - RF port
     - Setting
     - Result
   * - 1
     - backlogs spread over 3,100 bytes, window 3,000 bytes, lengths 1,500, 64, 64 and 800
     - 32 descriptors taken in 54 cycles (22 gaps), HELD advanced by 28; the window took 24 of
       32 picks away from the shallowest channel
   * - 0
     - backlogs spread over 2,900 bytes, window 3,000 bytes, lengths 1,500, 64, 64 and 300
     - 32 descriptors taken in 54 cycles (22 gaps), HELD advanced by 28; the window took 23 of
       32 picks away from the shallowest channel

The bench asks for one descriptor a cycle. *Keelson-DBD specification*, section Group bound and
hold rule, states when a same-flow follower is held for a cycle; the held cycles were not traced
one by one in this run.

The record *Mutant closure* gives 41 and 40 cycles for this run on the RTL of commit cf89f85. Since
then the RTL (commits 9d34400 and ef32667) and the bench run itself (commits 21f27f5 and 298bc74)
have changed.
