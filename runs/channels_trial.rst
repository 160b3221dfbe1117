Channel count from trial synthesis
==================================

The specification asks for about 80,000 cells and lets ``CHANNELS`` take any even value from 24 to 64
after the first synthesis. The first full synthesis at the planned 64 channels gave 122,075 cells. After
the long paths of the hold decision, the group-bound raise and the token buckets were shortened (commit
524ed6d) the same setting gave 142,226 cells, because each source of the window limits and each depth
level got logic of its own.

Trials
------

Each trial synthesized the RTL of commit 524ed6d at the slow corner with the project's synthesis script
(``make synth`` with ``CHANNELS`` given as a parameter, 4 to 6 threads), on 2026-12-23.

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - Cells
     - Registers
     - Area with macros (um2)
     - Synthesis estimate of the layout
   * - 28
     - 74,175
     - 9,517
     - 3,867,524
     - met, 0.06 ns to spare
   * - 30
     - 78,560
     - 9,893
     - 3,900,136
     - met, 0.24 ns to spare
   * - 32
     - 81,022
     - 10,269
     - 3,921,843
     - met, 0.03 ns to spare
   * - 36
     - 88,911
     - 11,021
     - 3,984,517
     - met, 0.006 ns to spare
   * - 40
     - 94,634
     - 11,773
     - 4,034,137
     - met, 0.03 ns to spare
   * - 64
     - 142,226
     - 16,285
     - 4,435,625
     - met, 0.02 ns to spare

A channel costs about 1,430 cells, most of them in the distributors and token buckets, and about 35,000
cells do not depend on the channel count.

Decision
--------

``CHANNELS`` is 32, 16 channels on each RF port, which comes nearest the 80,000 cells (81,022, 1.3% over).
At 30 channels the count would be 78,560 (1.8% under). The aggregate rate is then 32 x 55.6 Mbps =
1.78 Gbps, half the 3.56 Gbps of the planned 64 channels, which is the trade the specification accepts
for a smaller channel count.

With 16 channels on a port, the queue macros take even channels in bank 0 and odd channels in bank 1, so
all eight descriptor macros serve queues (each is half full at 16 entries a channel) rather than four
of them standing idle.

Not checked by these trials: timing after placement, and whether the select-and-charge loop, which
shrinks from 32 to 16 channels a port, gains slack.
