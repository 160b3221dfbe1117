Mutant closure
==============

``signoff run signoff/dbd.toml --only mutants -j 4`` on the RTL and bench of commit cf89f85 took
401 s and passed both bars::

    all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Four mutants survived because the prover could not decide them within its minute. An undecided
proof is not a pass, so each was tried against the bench and then argued from its line. Mutant
numbers follow the draw and can move when a module changes, so the table names each by its line.

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 50

   * - Mutant
     - Draw
     - Line (commit cf89f85)
     - Mutation
   * - 23
     - all
     - ``dbd_skew_tracker.sv:248``, ``own_later``
     - bit 16 of ``stage4_lead - {12'd0, stage4_lag}`` stuck at 0 in the signed compare with zero
   * - 28
     - all
     - ``dbd_skew_tracker.sv:87``, ``clamp_limit`` as called for ``g_source[0].merged_limit``
     - ``|distance[30:20]`` stuck at 0, so the limit is never clamped to 2^20
   * - 96
     - control
     - ``dbd_ingress.sv:52``, ``head_load``
     - ``spare_valid`` stuck at 1 in ``spare_valid || accept``
   * - 97
     - control
     - ``dbd_skew_tracker.sv:581``, ``scrub_cancel``
     - the arm ``if (scrub_free)`` of ``SCRUB_READ`` never taken for ``scrub_cancel``

Why no test can catch them
--------------------------

Mutant 23 changes a bit that the compare never reads. A signed compare with zero depends on the
sign bit alone, bit 31 of the difference, so ``own_later`` is the same for every input.

Mutant 28 changes a limit only where it is not used. The distributors use ``horizon_limit`` only
when ``horizon_enable`` is 1, and for a source whose flow is in the write-back register the enable
is 1 only when ``H - T`` of the write-back horizon is at most 2^19. A negative ``H - T`` takes the
first arm, which returns 0. Otherwise the distance is ``H - T`` less ``W + L``, which is below
2^17, so it is either negative, which also takes the first arm, or at most 2^19, with bits 30 to 20
all zero. The mutated arm is never reached with the enable set.

Mutant 96 loads the head register in cycles where the head is empty and no descriptor arrives.
The head stays invalid in those cycles, and the next valid descriptor loads the register again, so
the head word differs only while ``ingress_valid`` is 0. The flow stage copies it into its read
registers with a valid bit of 0, the port-1 reads of all six flow and window macros are enabled
only by a valid descriptor, and every later use of those registers is qualified by the valid bit
beside them (*Keelson-DBD specification*, section Descriptor pipeline).

Mutant 97 drops a clear of ``scrub_cancel`` that is redundant. The scrub enters ``SCRUB_READ`` only
from reset or from a step, and both clear ``scrub_cancel``, and nothing sets it in that phase, so
it is already 0 there in every reachable state.

Checks behind the arguments
---------------------------

Each argument was proved with Yosys's SAT prover (``sat -tempinduct -prove-asserts``) on copies of
the RTL, with the macros cut out. The copies are not kept in the project, and no check of the
project depends on them.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Mutant
     - Property proved
     - Same proof with a wrong property
   * - 23
     - ``own_later`` equals the compare with bit 16 of the difference cleared
     - fails with bit 31 cleared
   * - 28
     - with ``stage5_hit`` and no stale write-back, the first arm applies or bits 30 to 20 of
       ``merged_distance`` are zero
     - fails for bits 30 to 18
   * - 96
     - a miter of the original and the mutated ingress gives equal ``desc_ready``,
       ``ingress_valid`` and ``accept_event``, and an equal head word while the head is valid
       (clock gates written as enables)
     - fails when the spare entry no longer loads the head
   * - 97
     - ``scrub_phase`` is ``SCRUB_READ`` only with ``scrub_cancel`` at 0 (inductive)
     - fails for ``SCRUB_WRITE``

The proof for mutant 96 stops at the ingress ports. The step from there to the block's outputs
rests on the valid bits named above and was not proved.

Each mutant was also built by hand into a copy of the RTL and run on all fourteen bench runs,
including the new ``burst`` and ``scrub``. Every log equals that of the unmutated RTL, apart from
the simulator's CPU time, so no run catches any of the four. They stay counted as survivors, and
they are within the bars.

New bench runs
==============

``test=scrub`` holds the window scrub to its pass bound under full load (*Keelson-DBD
specification*, section Expiry and scrub). Every record but the four traffic flows' is made stale,
and the channel time runs at one byte a cycle, so each clamp writes its own time into its record.
After 30,000 cycles at 0.50 descriptors a cycle, which is the header arbiter's limit, the channel
time is set 2^21 back. No record is then stale, so the stamps stay, and all 1,020 are read. Sorted,
they must leave no gap longer than one stale record (two accesses) plus one read of each traffic
record, at 4,109 cycles an access, 24,654 cycles in all.

``test=burst`` sends 32 descriptors of one flow back to back into a group of four channels whose
backlogs are spread over 3,100 bytes (RF port 1) and then 2,900 bytes (RF port 0), with a window of
3,000 bytes. Time is frozen. The run checks that the link takes one descriptor per cycle, that the
block's channel equals the model's, and, by a replay of the block's own choices from its own
registers, that no descriptor is queued where ``A < H - W``. The replay also counts the picks that
the window takes away from the shallowest channel, and fails when there are none.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Result on the RTL of commit cf89f85
     - Seen failing
   * - ``test=scrub``
     - pass. 1,019 of 1,020 records last clamped in the window (one after it), longest gap
       16 cycles against 24,654
     - with the bound at 2 cycles an access (16 against 12), and with a scrub that never leaves
       its write phase (no record clamped)
   * - ``test=burst``
     - fails. 32 descriptors in 41 cycles on RF port 1 (HELD +10) and in 40 cycles on RF port 0
       (HELD +9). No descriptor is queued against the window in either burst, and the window takes
       24 and 23 picks away from the shallowest channel.
     - replay: 20 descriptors flagged with the window mask forced off in a copy of the distributor

The rate misses come from followers held for a cycle by the group bound (*Keelson-DBD
specification*, section Group bound and hold rule), which ``HELD`` counts.

On RF port 0 the block also leaves the model from descriptor 17 of the burst on, counting from 0.
That descriptor (64 bytes) goes to channel 7 at depth 7, while channel 5 at depth 5 is unmasked once the
1,500-byte charge of descriptor 16 on channel 5 counts. The choice matches a mask formed from
channel 5's backlog before that charge, which only ever masks more, so the window holds. The model
picks on the exact state. The later mismatches of that burst (queue order, depths, credits,
backlogs and the horizon) follow from it. *Keelson-DBD specification*, section Select and charge,
says that the registered set was formed a cycle before the previous pick charged and gives live
bits for credit and room, but not for the window, so it does not say which choice is right.

Both runs give the same result in the four-state simulator. Both lie outside the sign-off's bench,
which takes at most twelve runs, so they run in ``make sim`` only. Together they add about 5 s
to the bench, most of it for reading back the window records in ``test=scrub``.

Hold rule cases
===============

``test=sameflow`` now ends with ten cases of the hold rule (*Keelson-DBD specification*, section
Group bound and hold rule), on the unused channels 8 to 15 and on RF port 1, with time frozen. They
sit in a run of the sign-off's bench, so the mutant check uses them. Each case compares the block
with the model through the channel of every header, the depths and backlogs of its channels, the
credits in the waiting case and the flow's horizon, and checks ``HELD`` where the rule fixes it.
After the drain, a replay of the block's own choices from its own backlogs flags every queued
descriptor with ``A < H - W``, and checks that the window, not the depth, took each of seven
followers away from its shallowest channel.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Setup
     - Seen failing with
   * - Charge term of the last edge
     - Another flow lifts channel 8 by 1,500 bytes, and two 64-byte descriptors of a flow with a
       1,000-byte window follow on the next edges. Channel 9 holds 128 bytes. The follower must be
       held and take channel 8.
     - the term left out: ``HELD`` +0, follower on channel 9 at T+192 against T+1,564 less 1,000
   * - Charge term of the edge before
     - The same on channels 10 and 11, with one empty cycle after the lift
     - the term left out, with the same figures
   * - Waiting predecessor
     - Another flow takes the only credit of channel 12 in the cycle in which P is masked. P waits
       1 cycle for credit (3 cycles on channel 14), and channel 13 gets credit one edge after
       channel 12.
     - the follower checked beside the waiting predecessor's pick against the bound of its first
       mask (caught by the 3-cycle wait only)
   * - Held predecessor
     - Another flow lifts channel 46 in O's eligible set, so P is held, and P then takes channel
       46. ``HELD`` must advance by 2.
     - the bound sample kept from P's first mask: ``HELD`` +1, follower on channel 47
   * - Mask write adding or keeping a channel
     - A ``GROUP_MASK`` write becomes visible on the edge of another flow's charge of channel 32
       (added) or 34 (kept). The window is set 200 bytes above the port's deepest backlog.
     - the write loading the port bound without the raise of its own edge: ``HELD`` +0 in both
   * - Charge outside the eligible set
     - Another flow lifts channel 46 on the edge before the predecessor's pick, or one edge
       earlier, and the pair's group is channel 44 alone. No follower may be held.
     - either term counted without P's eligible set: ``HELD`` +1
   * - Charge term at its limit
     - Channel 13 is lifted above the bound of group {13, 14} one empty cycle before a pair, and
       the window puts channel 14 exactly at ``lag + W = U + L1``. No follower may be held.
     - a node of channel 14's compare with that limit stuck at 1 (mutant 31 below)

The mask write must land on the edge of the charge. Each attempt first measures the write's
latency on group 31, whose status changes with the write, and then launches the real write from a
ring edge at the same phase of the core clock (0.40 to 0.50 of the period). The latency steps by
one cycle near 0.87 of the period, so writes launched in that window take the same number of
cycles. The attempt counts only when the group's status changes exactly 6 edges after the lift is
taken. Both attempts were aligned at the first try, with the write seen 31 cycles after launch.

All ten cases pass on the RTL of commit 9d34400 and of ef32667, whose distributors differ only in
assertions and comments. The waiting and held cases cannot fail there, because the bound is
sampled in every cycle in which the predecessor forms its mask, and a waiting predecessor keeps
the mask stage, so its follower is taken one cycle after the pick with the arrival forwarded. The
mask write already loads the port bound's next value. Each fault in the table but mutant 31 was
built by hand into a copy of the distributor (the waiting case also into the skew tracker) and run
with the assertions off. Each made ``test=sameflow`` fail, through ``HELD`` in the last two cases
and otherwise also through the model's channel for the follower, the depth and backlog reads and
the replay. The copies are not kept in the project.

``signoff run --only mutants -j 4`` on the bench with the first seven cases and the RTL of commit
ef32667 caught 26 of 30 (86.7 %) and 19 of 20 control mutants (95 %). Two survivors lay in the
hold check: mutant 16, the term of the edge before counted in ``u_distributor1`` whatever P's
eligible set, and mutant 31, one node of the compare of channel 14 with the limit of that term in
``u_distributor0`` stuck at 1. The last two cases were added for them, and the same run then gave::

    all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Both are caught by ``test=sameflow``. The survivors left are 24, 28 and 96, the mutants that this
record numbers 23, 28 and 96 above, whose arguments stand.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before the cases
     - With the cases
   * - Core cycles of ``test=sameflow``
     - 82,935
     - 100,381
   * - Core cycles of the twelve runs
     - 659,867
     - 677,313

The cases add 2.6 % to the cycles of the sign-off's bench. Its simulator time could not be
measured cleanly, because the machine was shared with a load average of about 12 during the runs.
In two passes that took each run from the sign-off's own build of the bench before and after the
cases in turn, the twelve runs used 41.2 and 31.8 s of CPU time before and 49.5 and 34.0 s after.
``test=burst`` stays a listed miss. The sign-off's coverage and gate-level groups were not run on this bench.

Mutant 107
==========

The sign-off's mutation check on the RTL of commit 872fe6f reports one new control survivor:

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 50

   * - Mutant
     - Draw
     - Line (commit 872fe6f)
     - Mutation
   * - 107
     - control
     - ``dbd_skew_tracker.sv:491``, ``stage4_extent``
     - ``charged`` stuck at 1 in ``if (charged)``, so ``stage4_extent`` is loaded on every clock while
       the other stage-4 registers keep their enable

Why no test can catch it
------------------------

``stage4_extent`` is read only in ``merged_margin``, whose sign bit ``merged_later`` chooses the
arrival over the write-back horizon in ``new_horizon`` and ``new_channel`` when ``merged_hit`` is 1.
Those two nets feed nothing but ``stage5_horizon`` and ``stage5_channel``, which are loaded on every
clock. Every reader of these registers is qualified by ``stage5_valid``: the loads of the result,
skid and candidate horizons, ``candidate_base``, the write-back limits of the three mask sources
(through ``stage5_hit``) and the write port of the window macros.

``stage5_valid`` is ``stage4_valid`` of the cycle before, and ``stage4_valid`` is ``|pick_valid``.
Each distributor loads ``pick_valid`` with its own ``charge`` on every edge and clears it at the core
reset, and ``charged`` is ``|charge``. ``stage4_valid`` is therefore 1 only in the cycle after a
charge, and on that edge both designs loaded ``stage4_extent`` with the same ``charge_extent``. In a
cycle with ``stage4_valid`` at 0 the mutant can give another ``merged_later``, but the
``stage5_horizon`` it then writes carries a ``stage5_valid`` of 0, nothing reads it, and the next
edge loads the register again. The mutant is equivalent, and no bench run can catch it.

The same argument applies to ``stage4_time``, which is read only in ``merged_margin`` and ``merged_expired``.
``stage4_time`` loaded on every clock was proved equivalent in the same way, so it cannot serve as
the wrong variant.

Checks behind the argument
--------------------------

The mutated RTL was synthesized with the project's script, and its netlist was first compared with
the unmutated RTL over the whole of ``dbd_top`` by the equivalence checker, with the project's job settings (both clocks, control rule off, ``scan_en``
held at 0). It found no answer in 799 s, and with both resets named and compared after the reset it
found none in 1,043 s. Neither is a pass::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the
    reset, which may be core_rst_n=0, ring_rst_n=0

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at
    1042 s; no-proof no relation between the registers was found

The argument was then proved with Yosys's SAT prover (``sat -tempinduct -prove-asserts``) on copies
of ``dbd_skew_tracker`` from the RTL of commit 872fe6f, with the clock gates written as enables and
the two window macros cut out at their pins. A small wrapper registers ``charge`` into
``pick_valid`` with the core reset, as each distributor does, and leaves every other input of the
tracker free. A miter of the unmutated and the mutated wrapper compares every output of the
tracker, every input pin of both macros, every register except ``stage4_extent``, ``stage4_time``,
``stage5_horizon`` and ``stage5_channel``, the extent and time while ``stage4_valid`` is 1, and the
write-back while ``stage5_valid`` is 1. Both copies share the macros' data outputs, which is sound
because their input pins are proved equal on every cycle. The base case starts both copies from the
same state (all zero), and every common start state meets the invariant because all compared terms
are then equal. The induction step starts from any state that meets it.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Variant
     - Property
     - Result
   * - 107, ``stage4_extent`` loaded on every clock
     - the miter above
     - proved at induction length 1 in 18 s
   * - ``stage4_time`` loaded on every clock
     - the miter above
     - proved at induction length 1 in 20 s
   * - ``stage4_extent`` never loaded (``if (1'b0)``)
     - the miter above
     - fails, counterexample from the common start at step 3
   * - ``stage4_extent`` loaded on a charge of RF port 0 only
     - the miter above
     - fails, counterexample at step 3
   * - ``stage4_extent`` never loaded
     - tracker outputs and macro pins alone, 8 cycles from the common start
     - fails in 68 s
   * - ``stage4_extent`` loaded on a charge of RF port 0 only
     - tracker outputs and macro pins alone, 8 cycles from the common start
     - fails in 195 s
   * - 107
     - tracker outputs and macro pins alone, 8 cycles from the common start
     - no answer within 900 s at 8 cycles, nor at 5 (not a pass)

The verdict lines of the prover for mutant 107 and for the variant that never loads the extent are::

    Base case for induction length 1 proven.
    Induction step proven: SUCCESS!

    Base case for induction length 2 proven.
    SAT temporal induction proof finished - model found for base case: FAIL!

The proof stops at the tracker's ports and the macro pins. The rest of ``dbd_top`` is the same in both
designs, so equal signals there give equal outputs of the block. The wrapper's ``pick_valid`` rests
on reading the distributor and ``dbd_top``, where both distributors and the tracker share
``core_clk`` and ``core_reset_n``, and it was not proved. The asynchronous clears are modelled as
acting at the clock edge, and ``scan_en`` is taken as 0.

Bench runs
----------

The mutant was built by hand into a copy of the RTL, and the bench of ``make sim`` was built in
Verilator from that copy and from an unmutated copy, each in its own folder. All fourteen runs were
made with both builds.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Runs
     - Unmutated RTL
     - Mutant 107
   * - ``workload``, ``sameflow``, ``fullqueue``, ``masked``, ``skew``, ``overload``, ``wrap``,
       ``ring``, ``resets``, ``requests``, ``headers``, ``followers``, ``scrub``
     - pass
     - pass
   * - ``burst``
     - fails (listed miss), ``took 54 cycles for 32 descriptors (22 gaps)``
     - the same

Every log equals that of the unmutated RTL, apart from the simulator's wall and CPU time, so no run
catches the mutant.

What was not run
----------------

The sign-off's mutation check was not run again, so mutant 107 stays counted as a survivor. The
bounded check on outputs alone did not finish for the mutant, and it adds nothing that the
induction proof does not cover. Neither full-design check of the equivalence checker gave an
answer, and the variants that fail were not given to it. The gate-level runs, the coverage group
and the four-state simulator were not run on the mutant.
