=============================
Keelson-DBD integration notes
=============================

Keelson-DBD is the downstream channel-bonding distributor and sequencer of the
CMTS MAC chip. It takes packet descriptors from the queue manager on its west
edge and hands finished MAC headers to the framers on its east edge, with a
25 MHz register ring on its south edge. You place it as one hard block
(``dbd_top``) in sky130A with sky130_fd_sc_hd cells and 14 SRAM macros. There
are two revisions. A0 is built from the RTL, and B0 is an ECO on the routed A0
layout, so both have the same outline and pins.

Every figure here names the run that made it. The runs are listed in *Runs*.
A0's layout figures are from route-17, the layout of the present RTL, and its
sign-off figures from signoff-20, the whole sign-off of that layout, which
ends SIGNOFF PASS. The outline and pin tables are read from the final DEF of
route-17 (each pin at its placement point). B0's figures are from b0-16, the
ECO on route-17, and from signoff-19, its whole sign-off, which also ends
SIGNOFF PASS.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value (route-17)
   * - Die
     - 3312.96 x 2208.64 um, origin at the southwest corner
   * - Core
     - (10.12, 10.88) to (3302.80, 2197.76) um
   * - Keep-out, northeast corner
     - x 3012.96 to 3312.96, y 1958.64 to 2208.64 um
   * - Signal layers
     - met1 to met4
   * - Supply pins
     - met5 straps across the full width

Every port is on the west, east or south edge, and the north edge has none.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports
     - Position (route-17)
   * - West
     - met3
     - ``desc_valid``, ``desc_ready``, ``desc_flow``, ``desc_length``,
       ``desc_handle``, ``desc_group_ready`` (114 pins)
     - y 1,342.7 to 1,582.0 um
   * - East
     - met3
     - ``hreq_*``, ``hdr_*``, ``credit_*`` (155 pins)
     - y 374.3 to 1,938.3 um, below the keep-out
   * - South
     - met2
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``,
       ``core_rst_n``, ``test_mode``, ``core_clk``, ``scan_en``
     - x 1,537.6 to 1,767.6 um, under the middle region (``core_clk`` at
       1,656.7 um, ``ring_clk`` at 1,580.8 um)
   * - South
     - met2
     - ``scan_in[i]`` and ``scan_out[i]``, one pair per chain
     - x 130.4 to 3,206.4 um. Each core chain's pair sits under its fifteenth
       of the width, and chain 15 uses x 1,471.3 and 1,947.0 um.

The keep-out holds no cells and no signal wires. It is blocked for cells and
for met1 to met3, and only the block's met4 and met5 supply straps cross it.
The rest of the block is wired on met1 to met4, so you route nothing of the
chip's over it on those layers. No signal of the block uses met5.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Period
     - Pin
     - Domain
   * - ``core_clk``
     - 9.615 ns
     - south
     - everything but the ring node, 10,328 register clock pins and 28 SRAM
       clock pins (route-17)
   * - ``ring_clk``
     - 40 ns
     - south
     - ring node and the ring side of the register crossing, 215 register
       clock pins (route-17)

The two clocks are asynchronous. The only paths between them are in the
register crossing, which uses two-flop synchronizers and held words.

Each clock has its own tree inside the block, built from its pin. Your tree
must deliver ``core_clk`` to the queue manager's and the framers' registers at
the block's mean register latency, because the port budgets count from that
arrival. The SRAM clock pins are tapped higher up the tree, so they arrive
earlier than the registers.

Latency and skew
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Figure
     - ss
     - ff
     - tt
     - Run
   * - ``core_clk`` register latency, mean (min to max)
     - 6.029 ns (5.817 to 6.438)
     - 2.337 ns (2.230 to 2.480)
     -
     - route-17, clock report
   * - ``core_clk`` register skew
     - 0.621 ns
     - 0.250 ns
     -
     - route-17, clock report
   * - ``core_clk`` SRAM clock latency, mean
     - 5.513 ns
     - 2.130 ns
     -
     - route-17, clock report
   * - ``ring_clk`` register latency, mean (skew)
     - 2.037 ns (0.049 ns)
     - 0.798 ns (0.008 ns)
     -
     - route-17, clock report
   * - Port register skew, worst of the three corners
     - 0.197 ns
     -
     -
     - signoff-20
   * - Worst register clock pin slew
     -
     -
     - 121.5 ps
     - signoff-20

The clock report takes each pin's latency midway between its early and late
arrival, and reports the slow and fast corners only. Its ``core_clk``
register figures leave out the second stage of the core reset synchronizer,
which the layout clocks two tree levels early on purpose so that the reset's
release meets recovery. The report holds that stage to its own window of 0.05
to 1.0 ns ahead of the register mean, and it leads by 0.647 ns at ss and
0.231 ns at ff (route-17). The register skew of ``core_clk`` misses the
project's own 0.30 ns limit at ss (see Known misses).

Clock tree delay in the timing models
-------------------------------------

Your tree balances against the clock tree delay that the block's Liberty
models carry (``min_clock_tree_path`` and ``max_clock_tree_path`` of each
clock pin). Each model is written in a session of its own, with only its
corner's cells and its corner's SPEF loaded, so the fast model holds fast
delays. The figures are the mean rise delay over the model's input
transitions (0 to 1.5 ns), as ``make views_check`` prints them, read from the
views of route-17 (A0) and b0-16 (B0).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock, early to late
     - ss
     - tt
     - ff
   * - A0 ``core_clk``
     - 5.601 to 6.687 ns
     - 3.111 to 3.701 ns
     - 2.058 to 2.428 ns
   * - B0 ``core_clk``
     - 5.581 to 6.667 ns
     - 3.105 to 3.695 ns
     - 2.059 to 2.430 ns
   * - A0 ``ring_clk``
     - 2.178 to 2.228 ns
     - 1.225 to 1.240 ns
     - 0.808 to 0.813 ns
   * - B0 ``ring_clk``
     - 2.158 to 2.208 ns
     - 1.219 to 1.233 ns
     - 0.810 to 0.815 ns

The early ``core_clk`` figure is lower than the register minimum of the clock
report because the SRAM clock pins, tapped higher up the tree, set it. The
clock report gives no tt figure, so the tt models stand for it.

B0 keeps A0's clock tree, and its sign-off's frozen check finds the tree's
cells, places and sinks unchanged. The clock report on the b0-16 layout with
B0's constraints (``make b0_clock_report``) reads the same latency and skew
figures as A0's in the table above. Both sign-offs (signoff-19 for B0 and
signoff-20 for A0) read a mean ``core_clk`` arrival of 6.264 ns at ss, and the
same port register skew and worst register clock pin slew.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each is
asserted at once and released inside the block through a two-flop
synchronizer in its own clock domain, so you need not release it in step with
either clock. You must hold each reset low for at least 160 ns (four ring
periods), alone or together. *Keelson-DBD specification*, section Minimum reset
length, derives that figure, and *Keelson-DBD ports and registers*, section
Resets at the ports, gives what each port does during and after a reset. The
queue manager and the framers must be reset with the core.

With ``test_mode`` at 1 each reset pin bypasses its synchronizer and reaches
every flop of its domain directly.

Port budgets
============

The port budgets are the specification's, at ss 1.60 V 100 C, counted from the
mean clock arrival at the block's registers. Every input is assumed to be
driven as by ``sky130_fd_sc_hd__buf_4``, and every output to load 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
     - Left inside the block
   * - ``desc_*`` (queue manager)
     - core
     - 0, 4.3 ns
     - 0, 4.3 ns
     - 5.0 ns
   * - ``hreq_*``, ``hdr_*`` (framers)
     - core
     - 0, 5.3 ns
     - 0, 5.3 ns
     - 4.0 ns
   * - ``credit_*`` (framers)
     - core
     - 0, 5.3 ns
     -
     - 4.0 ns
   * - ``ring_*``
     - ring
     - 0, 20 ns
     - 0, 20 ns
     - 19.7 ns
   * - ``scan_in[0:14]``, ``scan_out[0:14]``
     - core
     - 0, 4.8075 ns
     - 0, 4.8075 ns
     -
   * - ``scan_in[15]``, ``scan_out[15]``
     - ring
     - 0, 20 ns
     - 0, 20 ns
     -
   * - ``scan_en``, ``test_mode``
     - core and ring
     - 0, 4.8075 ns and 0, 20 ns
     -
     -

The queue manager's launch, wire and pin arrival must fit in 4.3 ns, and its
capture of ``desc_ready`` and ``desc_group_ready``, wire and setup included,
must fit in 4.3 ns. The framers have 5.3 ns each way. The minimum delays of 0
mean that the block meets hold for an input that changes right at the clock
edge, and that your registers need no hold time beyond that edge on the
block's outputs. Both rest on your registers being clocked at the block's mean
latency, within the port register skew given above.

The block also expects these of its neighbours, as *Keelson-DBD ports and
registers* specifies them:

* The queue manager holds ``desc_valid`` and the descriptor fields until the
  descriptor is taken.
* The queue manager offers a descriptor of group ``g`` only if it sampled
  ``desc_group_ready[g]`` at 1 on the edge before. The rule applies at the
  first edge at which a descriptor is offered. An offered descriptor is held
  until taken, whatever the status. Under this rule a descriptor of a group
  that overlaps no other group never waits for room or credit.
* The framers take a header only with ``hdr_ready``, and return credit
  without back-pressure.
* For the resequencing window to hold, every channel of a bonding group runs
  its token rate at the line rate, its framer keeps a header request
  outstanding at all times and starts each packet a fixed time after its
  header, the same on every channel, and the framers take every header in the
  cycle in which it is offered (*Keelson-DBD specification*, section Window
  guarantee).

The block takes one descriptor a cycle on the sustained workload (100 per 100
cycles in the bench). A burst of one flow goes at one a cycle only while the
follower check marks no channel, which needs a resequencing window of at least
twice the packet length plus the service allowance (*Keelson-DBD
specification*, section Group bound and hold rule). With a narrower window
each follower can be held one cycle, and 32 descriptors of one flow are taken
in at most 57 cycles, one in two cycles after the pipeline fills. This is a
known miss against one a cycle.

Scan and test
=============

Every flop is a scan flop. There are 16 chains, and none mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops per chain (route-17)
   * - 0 to 14
     - ``core_clk``
     - 688 or 689
   * - 15
     - ``ring_clk``
     - 215

In shift you hold ``scan_en`` and ``test_mode`` at 1 and both resets high,
and run both clocks at 40 ns. In operation both ``scan_en`` and
``test_mode`` must be 0. The block is timed in these two modes only, so no
capture mode with ``test_mode`` at 1 and ``scan_en`` at 0 is timed. The clock
gates take ``scan_en`` as their test enable, so they pass the clock in shift.

Power
=====

The supply pins are the met5 straps of the block's grid, 3.2 um wide at a
180 um pitch, which run the full width of the block. Your chip's met5 grid
must join every strap at both the west and the east edge. The SRAMs join the
grid through their met4 supply rings inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Net
     - Straps
     - Strap centres, y (um)
   * - ``VPWR``
     - 12
     - 145.88 to 2,125.88, every 180 um
   * - ``VGND``
     - 12
     - 55.88 to 2,035.88, every 180 um

The drop limit is 3% on each rail, measured from the block's met5 pins. The
block takes that whole share, and your chip budgets its own grid on top of it.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - Power on the sustained workload
     - 234.5 mW
     - signoff-20
   * - Worst IR drop, fed at both ends of every strap
     - 1.42% (25.6 mV) on VPWR, 1.30% on VGND
     - signoff-20
   * - B0: power on the sustained workload
     - 234.5 mW
     - signoff-19
   * - B0: worst IR drop, fed at both ends of every strap
     - 1.42% (25.6 mV) on VPWR, 1.30% on VGND
     - signoff-19

SRAM timing
===========

The kit gives the SRAM macros a typical Liberty view only
(``TT_1p8V_25C``), so the block uses it at every corner. The constraints
derate the SRAMs' cell delays by 10% early and late, twice the 5% on every
other cell, to stand for the missing slow and fast views. Any path through an
SRAM is therefore an estimate. If you time the block flat in your chip, apply
the same derate to the two SRAM masters. The SRAMs' address and mask pins
carry a 0.04 ns transition limit in that view, which no cell of the library
meets at ss, so they are held to the block's own limit instead (1.5 ns in
A0, 1.0 ns in B0).

Timing exceptions
=================

Each mode holds the exceptions below, and no other. None is a multicycle path,
and none lies inside one clock. *Keelson-DBD specification*, section Timing
constraints, counts the endpoints of each one and gives its proof.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Exception
     - Mode
     - Reason
   * - ``scan_en`` and ``test_mode`` held at 0
     - func
     - scan and the reset bypass are off in operation
   * - ``scan_en`` and ``test_mode`` held at 1
     - shift
     - every flop loads its scan input, and each reset reaches every flop
   * - Each reset pin to its synchronizer, within one period of its clock,
       with no removal check
     - func
     - asserted asynchronously and released through two flops
   * - Each reset pin to every set and clear pin of its domain, within 40 ns,
       with no removal check
     - shift
     - ``test_mode`` passes the pin around its synchronizer, and the resets
       stay high during shift
   * - Request and acknowledge levels into the first stage of their
       synchronizers, within one core period (40 ns in shift), with no hold
       check
     - func, shift
     - the clocks are asynchronous
   * - Held request and response words into the other clock, within one core
       period (40 ns in shift), with no hold check
     - func, shift
     - the words are loaded with their level and sampled only after that
       level has passed its synchronizer

Known misses
============

A0 is signed off (signoff-20), and so is B0 (signoff-19). The project's own
checks still find the items below, and they are open.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Item
     - Figure
     - Run
   * - ``core_clk`` register skew
     - A0 and B0 0.621 ns at ss, against the project's 0.30 ns, with the
       core reset's second stage left out. At ff both are within it
       (0.250 ns).
     - route-17 and b0-16, clock report
   * - Placement room for the B0 ECO
     - 4 of 866 bins near port registers at 0.70 or more, worst 0.765
     - route-17, placed check
   * - Setup on the router's own extraction
     - -0.035 ns at ss on 16 endpoints in the distributors, where the
       sign-off's extraction of the same layout reads +0.012 ns
     - route-17, routed check
   * - Same-flow burst with a channel marked
     - 32 descriptors in at most 57 cycles (every follower held), 54 cycles in
       the burst near the window, against one a cycle
     - bench runs ``followers`` and ``burst``

A0 meets setup at every corner, by +0.012 ns at ss, and hold by +0.131 ns at
ff (signoff-20). The worst transition at ss is 0.990 ns, on an SRAM address
pin. B0 meets setup by +0.012 ns at ss and hold by +0.112 ns at ff with its
60 ps of hold uncertainty (signoff-19). Its worst transition at ss is
0.932 ns, also on an SRAM address pin, within its 1.0 ns limit. Its frozen
check finds none of A0's cells moved or turned, and the clock tree, the
logic, the pins and the outline unchanged (signoff-19).

Rebuilding
==========

You rebuild everything from the repository's root. The tools that run each
step, and their versions, are given in the *Tools* document of the tools
folder. Every target takes ``THREADS`` for the number of threads.

To build A0 and B0 from the sources, run the sign-off and the project's own
checks on both, and write and check the hand-off views of both:

.. code-block:: sh

   make signoff

To build only the B0 ECO on the routed A0 layout:

.. code-block:: sh

   make b0

To write the hand-off views of both revisions into ``build/views/a0`` and
``build/views/b0``:

.. code-block:: sh

   make views

``make views_check`` compares each view's ports and pins with the RTL's top
ports. ``make signoff SIGNOFF_ARGS=--release`` holds both sign-off runs to the
release bars.

The layout stages redo themselves only when the content of their inputs
changes, and a run repeats exactly at a fixed thread count.
