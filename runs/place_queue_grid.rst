Queue rows on the SRAM grid
===========================

The first placed run (place-1) stacked the queue column off the 6.9 um grid, because four 256x32
macros with 100 um channels did not fit on the grid below the keep-out at a 2.2 mm die. Its
floorplan report said so::

    warning queue rows are off the 6.9 um grid, which needs 6.3 um more height

On sky130, SRAM columns whose top edges sat 2.5 or 3.6 um above a grid line overflowed in global
routing, so the rows were moved onto the grid instead of growing the die and leaving the 55% start.

Cause and fix
-------------

The rows need a pitch of a whole number of grid steps. With a 397.5 um macro and at least 100 um of
channel the pitch is 73 steps (503.7 um), which leaves 106.2 um channels. The column then fits with
a 25 um south edge and 11.8 um below the keep-out (the keep-out clearance went from 25 to 10 um; the
north-face pins of the top east macro leave on met4, which may cross the keep-out).

place-2 (commit 94c62a7) had rows on the grid, but the stacking raised a row by only one grid step,
so two channels were 99.3 um. place-3 (commit 14680d6) steps a row until it clears the channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Row channels (um)
     - Under the keep-out (um)
     - On the grid
     - Func WNS (ns)
   * - place-1
     - 100.0 (about)
     - 25
     - no
     - +0.394
   * - place-2
     - 106.2, 99.3, 99.3
     - 18.7
     - yes
     - +0.388
   * - place-3
     - 106.2, 106.2, 106.2
     - 11.8
     - yes
     - +0.044

The WNS of place-3 fell by 0.34 ns with the new macro rows; its worst paths end on the distributors'
backlog registers and hold bits in the middle region. Not checked: global routing at the channel
mouths, which decides whether the grid rule holds here (review row R10).
