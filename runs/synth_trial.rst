First synthesis at full size
============================

Every run below is ``make synth`` at ss 1.60 V 100 C with the functional constraints, at 8 threads, on
2026-12-23. The clock was 9.615 ns in each of them.

synth-1: the first netlist
--------------------------

The first synthesis ran on the RTL as it stood before its first commit (on top of 63d86ee), with
``CHANNELS`` at 64. It gave 122,075 cells, 16,119 of them registers, in 4,284,162 um2 with the macros.
Synthesis could not reach the clock and aimed at the best period that it could reach instead, so the
whole netlist was built for a period 3.47 ns too long::

   Note: [FLOW-040] 122075 cells, 16119 of them registers, area 4284161.9; the clock of 9.61 ns is
   missed by 3.47 ns, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from u_skew_tracker.skid_valid$_DFF_PP0_/Q to
   u_skew_tracker.candidate_recheck$_DFFE_PP0P_/D

The latest path had about 50 gates between ``skid_valid`` and the hold decision of the skew tracker.
Next came the group-bound raise in each distributor (``pick_length`` to ``bound_pick``, -5.03 ns in
the report), the token-bucket update (``rate_value`` to ``tokens``, -4.60 ns) and the round-robin pick
of the header builder (``outstanding`` to ``pop_channel``, -4.49 ns). The 32-bit ``stalled_count``
counter in ``dbd_regs`` also missed by 4.55 ns, but only because its adder had been built as a slow
chain for the relaxed period. It was no fault of its own, so it needed no change.

The hold decision, the group-bound raise, the byte tick and the token-bucket update were shortened in
the RTL (524ed6d). At that commit and 64 channels (synth-2) the estimate met the clock with 0.02 ns to
spare, and the count rose to 142,226 cells, because the logic was now built for 9.615 ns. The channel
count was then set to 32 from trial synthesis, as the record "Channel count from trial synthesis"
describes.

synth-3: the netlist at 32 channels
-----------------------------------

At 0668caa (``CHANNELS`` 32) the netlist has 81,120 cells, 10,301 of them registers. The standard cells
take 692,304 um2 and the macros 3,232,931 um2. Every flop is a ``dfrtp``, ``dfstp`` or ``dfxtp`` cell,
and all 151 instantiated ``sdlclkp_1`` clock gates are kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ``CHANNELS``
     - Cells
     - Registers
     - Estimate of the layout
     - Report WNS (ns)
   * - synth-1
     - before ceed4bb
     - 64
     - 122,075
     - 16,119
     - missed by 3.47 ns
     - -6.029
   * - synth-2
     - 524ed6d
     - 64
     - 142,226
     - 16,285
     - met, 0.02 ns to spare
     - -2.696
   * - synth-3
     - 0668caa
     - 32
     - 81,120
     - 10,301
     - met, 0.001 ns to spare
     - -2.835

The estimate counts the buffers that the layout will add. The report does not, so its slack is lower on
nets of high fan-out. In synth-3 the latest paths of the estimate all lead into the distributors:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ns)
   * - ``u_skew_tracker.channel_time[5]``
     - ``u_distributor1.eligible[7]``
     - 0.001
   * - ``u_skew_tracker.channel_time[4]``
     - ``u_distributor1.eligible[10]``
     - 0.011
   * - ``u_distributor0`` channel 11 ``lag_q[5]``
     - ``u_distributor0`` channel 11 ``lag_q[19]``
     - 0.014
   * - ``u_distributor1.pick_valid``
     - ``u_distributor0.eligible[1]``
     - 0.018
   * - ``hdr_ready`` (port)
     - ``u_header_builder.header_out[9]``
     - 0.545

In the report, the worst endpoints are the backlog (``lag_q``, -2.84 ns) and ``unsent_q`` counters of
the distributors, the token buckets (-2.38 ns) and the distributors' ``hold_seen`` flags (-2.23 ns).

Equivalence and early sign-off
------------------------------

``make equiv`` proved each netlist equal to its RTL (exit 0): synth-1 in 38 s, synth-2 in 67 s and
synth-3 in 26 s. To see the check fail, one ``nand2_1`` in a copy of the synth-1 netlist was changed into
a ``nor2_1``, and the checker answered NOT-EQUIVALENT (exit 1) at ``ring_out_data[2]``. The same edit in
a copy of the synth-2 netlist ended in no answer (exit 2) after about 15 minutes, which ``make equiv``
also counts as a failure. The reference reports x values on four outputs of the skew tracker
(``horizon_enable``, ``horizon_limit``, ``forward_enable``, ``forward_limit``). The job does not let
these pass as don't-care values, so the netlist had to match every value that they could take.

The early sign-off run on the synth-3 netlist passed the lock, constrained, exceptions and sdc checks in
both modes (SIGNOFF PARTIAL, 28 exceptions). It notes that the two reset pins are timed by their
``set_max_delay`` alone, with no port budget, as intended.

Not checked
-----------

Synthesis does not time hold. The synchronized core reset and the register bus fan out to thousands of
pins without buffers, which leaves 95 nets over the 1.5 ns transition limit in synth-3. These are left to
the layout, which must buffer them. The SRAM Liberty is typical only, so every path through a macro is
an estimate. No run has yet been placed, so the port budgets against the mean clock arrival, clock skew
and the crossing check are still to be seen.
