C0 follower logic on the routed B0 layout
=========================================

C0 changes one rule of the distributor (*Keelson-DBD specification*, section Group bound and hold
rule) and is built as a functional ECO on a copy of B0's routed database b0-12. This record gives
what the first trials of that ECO did, on 2026-12-25, at 8 threads, into ``build/dbd_c0``, with the
flow of this commit (``make c0``, flow/c0.mk). None of them reached a layout free of router
violations, so C0 has no routed layout, no sign-off and no hand-off views yet.

How the change is found
-----------------------

The patched RTL is synthesized whole with the frozen synthesis script (``build/dbd_c0/synth``, 83,932
cells, the clock met by 0.004 ns by the synthesis estimate), for the equivalence proof. A synthesis
of the first trial rule (82,152 cells), compared with the A0 netlist by structure with buffers passed
through and drive strengths ignored, matched only about 6,400 of its 71,454 combinational cells: the
timing-driven mapping of the whole flat design draws almost every cone anew, and even registers of
the token buckets, which the patch does not touch, read other structures. A difference by structure
or by name therefore does not isolate the changed logic.

The ECO therefore takes the change at the registers it touches. The patch changes the next state of
the eligible set and of the hold request in each distributor, and nothing else. Their new next
states are written as a small module (``flow/c0/logic.py``) whose inputs are B0's own nets: the
registers' outputs, the old next-state nets of the changed registers, the charge, and those terms
of the follower check that B0 already computes. The terms are searched among B0's 111,140 cells by
their values under 4,096 random register and port patterns (``flow/c0/match.py``); of 395 terms,
278 were found (the group rows of all 32 channels, 20 of the 32 per-channel marks, both follower
checks once the head's flow was made to equal the candidate's in half the patterns), and the rest
are built from lower terms. The module is synthesized alone with the frozen synthesis script, whose constraints name none of its
ports, so it is built for area and left to the repair rounds.

Before any layout work, the B0 netlist with the synthesized module added and the 34 registers'
inputs handed over was proved equal to the patched RTL by the equivalence checker (``EQUIVALENT``,
exit 0, scan enable held at 0, ``build/dbd_c0/pre``). That proof was made on the trial with 625
cells below.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 22 32

   * - Trial
     - New cells
     - Nets changed
     - Global route overflow (over the least)
     - Detailed route
   * - c0-eco-1: full 20-bit bound compare, cells at the mean of what they connect to
     - 1,269
     - 2,088
     - 19,264 near (1449, 1587) um
     - 82,248 violations falling to 41,397 after six iterations, stopped
   * - c0-eco-2: the same, spread by global placement with every start cell fixed
     - 1,269
     - 2,088
     - 12,007 (7,874)
     - 55,435 falling to 23,205, stopped
   * - c0-eco-3: the bound compare on the upper 12 bits
     - 625
     - 1,172
     - 8,559 (5,878) near (1435, 1546) um
     - 38,789 falling to 5,496 over three routes, stopped; 267 of the 625 cells had gone into the
       rows between the east flow macros and the window macro
   * - c0-eco-4: new cells kept out of those rows
     - 625
     - 1,172
     - 5,304 (3,143)
     - 26 violations left, all at the corner of the east flow macro near (1476, 1613) um; after
       passes with other router seeds and with wires off the tracks, 20
   * - c0-eco-5: the follower checks taken from B0's own nets
     - 594
     - 1,104
     - 5,113 (2,960) near (1573, 1546) um
     - 101 violations and 5 antenna nets after the stage, 76 after one more pass with another
       router seed, then stopped

B0's own repair rounds on the same database left 2,731 tracks of overflow over the least after
their incremental global route, and their detailed routes started at 1,894 violations and closed.
The C0 trials add more than twice as many cells, nearly all of them in the middle region, whose
rows around the east flow macros were already the most crowded of the layout in A0 and B0.

The touched backlog nets are the main cost: each of the 32 bound compares reads 12 backlog bits,
and a net that gains a pin is routed again in whole. In c0-eco-4 the shorts that remained were
between unchanged nets, among them a clock net, at the macro corner where the backlog nets of the
channels whose registers stand in the rows between the macros leave towards the middle region.

Open
----

The ECO has not routed clean, so the repair rounds, the sign-off of C0 (``signoff/dbd_c0.toml``),
its own checks and its views were not run. Independently of the layout, the fresh review of the
changed section found the C0 rule able to lead a follower onto the deepest channel of its group
(*Keelson-DBD design review*, row C1), and the proposed fix, which leaves channels at or above the
bound out of the follower's set, would also remove most of the bound compares' purpose here. The
next attempt should revise the rule first and place the compares of the channels whose backlog
registers stand between the macros beside those registers.
