=========================
Keelson-DBD design review
=========================

The plan of Keelson-DBD was checked against the requirements by working
concrete cases through it: budgets against the floorplan and the corners, the
pipeline's hazards, resets, and the links to the queue manager, the framers
and the ring. Each row below is a fault that a case showed, with its fix in
*Keelson-DBD specification* and *Keelson-DBD ports and registers*. Rows R1 to
R11 come from the first pass, rows S1 to S5 from the second, rows M1 to M4
from the counterexamples of the protocol models, rows H1 to H7 from the
review of the changed group bound and hold rule, rows C1 to C9 from the
review of the follower rule of stepping C0, in which a reviewer given only the
requirements and the changed section worked cases through it, rows W1 to
W6 from the same kind of review of the service allowance in the window rule
and of the HCS byte order, and row W7 from cases worked through the RTL of the
allowance. The C0 rule is withdrawn, and C0 keeps the rule of
A0 and B0.

The last column gives the result of each cover that has been run. The runs
are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - Murphi models ``dbd_messages`` and ``dbd_pipeline`` (``make model``)
     - both pass, as given in *Keelson-DBD specification*, section Protocol
       models
   * - Bench, ``make sim`` at commit 19227a4, seed 1
     - all twelve runs pass. The workload run gives 99.9 descriptors accepted
       per 100 cycles (one follower hold) and 55.47 Mbps on the slowest
       channel.
   * - Bench, ``make sim`` at commit bcae62e
     - all twelve runs pass, with checks for surviving mutants added to
       ``test=requests``.
   * - Placed run, commit 14680d6, ss 1.60 V 100 C, functional mode
     - WNS +0.044 ns, TNS 0, region widths and macro rows from the floorplan
       report

Bench runs are named ``test=NAME``. Global routing, clock tree, hold timing
and the power run have not been run, so every cover that needs them is open.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 20 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - A one-channel group at depth 15 and credit 1 takes two back-to-back
       descriptors. Both eligible sets were formed before the first charge, so
       the second drives depth to 17, credit to -1 and overwrites the oldest
       entry.
     - critical
     - The pick ANDs the registered set with live credit-not-zero bits, and a
       full channel sits at no depth level.
     - ``test=fullqueue`` and ``dbd_pipeline``, with depth and credit checks
       in every run
     - pass
   * - R2
     - Flows F, G, F: the second F reads its horizon before the first F writes
       it, and the pick stage holds G, so it lands 1.25 ms ahead with a 1 ms
       window. With more flows between, read and write share an edge.
     - critical
     - The horizon is forwarded from the write-back register, from a register
       of the last written record and from the arrival of the last charge.
       The write-back takes the maximum.
     - ``test=sameflow`` (gaps 1 to 5) and ``dbd_pipeline``
     - pass
   * - R3
     - A flow idle for 320 s reads its 32-bit horizon as far ahead, masks its
       whole group and blocks the link for about 300 s.
     - critical
     - A horizon more than 2^19 bytes ahead is expired. A scrub clamps records
       more than 2^20 behind, with a pass bound of 8,415,232 cycles (80.9 ms).
     - ``test=wrap`` (expiry at 2^19, a clamp, the counter wrap) and
       ``test=scrub`` (every gap between clamps under full load)
     - pass. ``test=scrub`` checks every gap between clamps against the pass
       bound's 4,109 cycles an access (longest gap 16 cycles against 24,654,
       record *Mutant closure*). No run takes a whole pass.
   * - R4
     - Taking the latest arrival over a predecessor's eligible channels put a
       32-way maximum (about 18 ns at ss) into one cycle.
     - critical
     - Each group keeps an upper bound of its channels' backlog. A same-flow
       follower rechecks in the pick stage, skipping one pick, only when the
       bound could change its mask.
     - ``dbd_pipeline`` (hold rule), and mask stage timing in the first
       placed run
     - pass. Placed WNS +0.044 ns, TNS 0 (commit 14680d6).
   * - R5
     - A follower was masked off three shallow channels by a deep channel of
       an overlapping group and went to a full channel.
     - major
     - The hold rule of R4 replaces the conservative horizon, so the bound only
       holds a follower and never places it.
     - ``test=workload`` (overlapping groups, ``HELD`` reported) and
       ``test=skew``
     - pass
   * - R6
     - A non-bonded flow above 55.6 Mbps keeps its channel full. Each of its
       descriptors waits about 218 us in the pick, and the block carries under
       0.4 Gbps.
     - major
     - ``desc_group_ready`` tells the queue manager which groups can take
       descriptors, and the remaining stalls are bounded.
     - ``test=overload``
     - pass
   * - R7
     - After a core reset the first descriptor reads swept word A (group 0,
       invalid) and waits on an empty mask that is never refreshed. Credit
       returns lost in the sweep leave every channel at zero.
     - major
     - ``desc_ready`` waits for ``CTRL.enable``. A waiting descriptor forms
       its mask again every cycle. The credit part is replaced by S3.
     - ``test=reset_core`` and ``test=masked`` (a mask write releases a
       waiting descriptor)
     - both pass (commit 19227a4).
   * - R8
     - A ring reset clears the held request words while the core's
       synchronizer has already seen the request, and the core serves an
       all-zero request. The response words have the same fault under a core
       reset.
     - major
     - The held words have no reset. Only the handshake levels and the state
       machines are reset, and the core raises no acknowledge for a request
       that fell during service.
     - ``test=reset_ring``, ``test=reset_core``, ``test=reset_both`` (every
       cycle of a ring transfer, random start) and ``dbd_messages``
     - all pass (commit 19227a4).
   * - R9
     - At 55% the 3:2 core of the 64-channel estimate was 3,374 um wide, but
       the regions needed 3,466 um, and the 512x32 west-face pins cannot
       touch the west edge.
     - critical
     - A 40 um west routing gap and a middle region that takes the rest.
     - floorplan report of the first placed run
     - pass. Gap 40.0, flow 1,426.5, middle 686.3, queue 1,019.8, header
       strip 120.1 um.
   * - R10
     - The 256x32 has port-0 data on its south face and port-1 data on its
       north face, so both buses open into the row channels, which 60 um
       cannot carry.
     - major
     - Unrotated queue macros with row channels of about 100 um, using the
       height below the keep-out, with every top edge on the 6.9 um grid.
     - global route overflow at the first routed run
     - closed. The rows are on the grid with three channels of 106.2 um and
       11.8 um below the keep-out. The congestion report of the global route
       has no entry east of x = 2100 um (its crowded places are at the flow
       columns), and detailed routing ended with no violation (route-4,
       commit 986da92).
   * - R11
     - Bank mux, group decode and a 64 to 1 mask selection after the half-cycle
       SRAM read need 3.86 ns against 3.7 ns.
     - major
     - Only the 6-bit group and the valid bit are registered after the read,
       and the mask is selected in the mask stage.
     - flow-result and mask stage timing at ss in the first placed run
     - pass. The placed run of commit 14680d6 has a worst slack of
       +0.044 ns, on a distributor backlog register, with TNS 0.
   * - S1
     - A framer fetches six packets from channel A and empties its queue, but
       A's line stays busy for 9,000 bytes. The next packet of the flow goes to
       idle B and arrives about 9,000 bytes early with a 4,000-byte window.
     - critical
     - Each channel counts bytes dequeued and not yet sent, drained at the line
       rate, and the arrival estimate includes them.
     - ``test=skew`` (a fetch burst, then an idle channel), ``dbd_messages``
       and ``dbd_pipeline``
     - pass
   * - S2
     - A one-channel group with one free entry shows ready, the queue manager
       sends two descriptors, and the second waits up to 218 us for a dequeue
       while other channels run dry.
     - major
     - A group is ready only with 8 free entries and 8 credits on one channel,
       which covers every descriptor that can still arrive. The queue
       manager's reaction time is one cycle.
     - ``test=overload`` and ``test=fullqueue``
     - pass
   * - S3
     - A core reset alone clears the queues, so the framer never returns their
       credits, and returns during and just after the reset are lost. A
       channel restarts at zero credit and never becomes eligible.
     - critical
     - ``CH_CREDIT`` loads each channel's credit. Returns are dropped while a
       channel is disabled, and software loads credit before it enables.
     - ``test=reset_core`` (reload, then a return in the first enabled cycle)
     - pass
   * - S4
     - Two requests on an empty channel set one pending flag, so one header
       comes back. The framer keeps counting the second, and after a few
       repeats it stops asking with packets queued.
     - critical
     - A 4-bit outstanding-request counter per channel. A framer keeps at most
       15 requests outstanding per channel.
     - ``test=requests``
     - pass
   * - S5
     - The node starts a response after one idle input cycle, and a frame for
       another node arrives in the next cycle. With no back-pressure the frame
       is lost or both are corrupted.
     - critical
     - A response starts only when nothing waits to be forwarded, and words
       that arrive during it are buffered (three words) and leave in order
       after it.
     - ``test=ring`` and ``dbd_messages``
     - both pass (commit 19227a4).
   * - M1
     - A held flow result loses a horizon write. The second F of F, G, F waits
       behind G, misses the forwarding of the first F's write and lands about
       8,000 bytes ahead of it.
     - critical
     - A descriptor held in the flow-result, skid or pick stage takes the
       horizon from the write-back register again every cycle it waits.
     - ``dbd_pipeline`` (no lost update)
     - pass in the model, and in ``test=skew``, which replays the sequence
       with the credit return at edges 6, 8 and 12.
   * - M2
     - A stalled pick writes back a stale horizon. The second F waits for
       credit without the first F's arrival and leaves F's record near
       T + 1,500 instead of T + 9,500.
     - critical
     - The same refresh, and the write-back takes the maximum of the
       refreshed horizon and the arrival.
     - ``dbd_pipeline`` (no lost update)
     - pass in the model, and in ``test=skew``, which replays the sequence.
   * - M3
     - An idle framer breaks the window. Packet n waits on channel A while its
       line idles, packet n+1 on idle channel B arrives first, and once the
       delay passes the window the modem skips packet n.
     - critical
     - A software and framer rule. Every channel of a bonding group has a
       token rate of at least the line rate, and its framer keeps a header
       request outstanding while it has room.
     - ``dbd_messages`` under the rule
     - pass in the model. The rules are in *Keelson-DBD ports and
       registers*. No bench run checks a framer that idles.
   * - M4
     - The group-bound recompute drops a charge. The install overwrites the
       raise of a charge in the same cycle, and the bound falls below that
       channel's backlog, so a later follower is not held.
     - major
     - The walk folds in every charge to the group, including one in the
       cycle of the install.
     - ``dbd_pipeline`` (group bound), and an RTL assertion that every bound
       covers its channels' backlog in every bench run
     - pass in the model, and the distributor's assertion held in all twelve
       bench runs of commit 19227a4; it fired when the charge raise was taken
       out of the recompute. It holds from reset or a zero start only: from a
       random start before the first reset it can fire.
   * - H1
     - A predecessor that waits in the pick stage, or is itself a held
       follower, picks a channel that another flow charged while it waited.
       If the bound were sampled only when the predecessor is first masked,
       the charge terms of the check cycle miss that charge, and the
       follower could land more than the window below the predecessor.
     - critical
     - The specification states the rule as the RTL builds it: the bound is
       sampled in every cycle in which the predecessor forms its mask, and a
       follower is checked only in the cycle after the predecessor's last
       mask. An RTL assertion ties each check to that mask.
     - bench case with a waiting and with a held predecessor, the new
       assertion, the window replay
     - pass in ``test=sameflow`` (a predecessor waiting one and three cycles,
       and a held predecessor); in scratch copies with the sample kept from the
       first mask the bench's window replay fails
   * - H2
     - A ``GROUP_MASK`` write in the edge of a raise of one of the group's
       new or kept channels installs the port bound without that raise, and
       the group bound stays below the channel's backlog until the walk.
     - critical
     - The write loads the port bound's next value, the maximum of the port
       bound and the raise of the same edge, and a walk of the group started
       at the write edge is dropped.
     - bench case with a write in the raise's edge, and the bound assertion,
       now checked in the write cycle too
     - pass in ``test=sameflow`` (a write adding and a write keeping the
       channel on the raise's edge); in a scratch copy whose write loads the
       port bound without that raise the follower is not held and lands below
       the window
   * - H3
     - The walk figures were those of 16 channels a port.
     - minor
     - Both settings are given (544 and 561 cycles at 16 channels a port,
       1,056 and 1,089 at 32).
     - text
     - fixed
   * - H4
     - A burst whose window is below twice the packet length is held every
       other descriptor, against the stated one a cycle.
     - major
     - The rate is stated as one a cycle only when W is at least 2L, and one
       every two cycles otherwise, with the condition against U.
     - ``test=burst``
     - listed miss: 32 descriptors take 54 cycles in the burst near the
       window (``sim.burst``)
   * - H5
     - Consecutive held followers add up, so acceptance to queue write grows
       past 6 cycles.
     - major
     - A same-flow hold counts as contention for the latency bound, and the
       section asks for a window of at least twice the packet length.
     - text
     - fixed
   * - H6
     - The bound invariant was worded against the current backlog, which a
       charge of the same edge exceeds.
     - minor
     - The bound in cycle n covers every backlog of cycle n-1.
     - RTL assertion
     - fixed
   * - H7
     - Each backlog flop drives three compare inputs, not one.
     - minor
     - Text corrected.
     - text
     - fixed
   * - C1
     - A follower whose marked channels are the shallow ones, with one
       unmarked channel below the bound that has no credit and a deeper one
       loaded by another flow (W 4,000, L 1,500, lags 1,000 to 1,500 on six
       channels, 18,000 and 20,000 on two), is not held and takes the
       deepest channel. Its flow is then confined to that channel, and a
       burst of 32 waits about 6 ms on its drain, where A0 and B0 hold the
       follower once and take the shallow channel.
     - critical
     - Proposed: leave out of the follower's set every channel that is not
       below the bound, with the same compare, so that the hold decision and
       the set agree.
     - directed bench run with these backlogs, and the model property that a
       follower that is not held never picks at or above the bound
     - fixed: the C0 rule is withdrawn and every stepping holds the follower
       whenever a channel is marked. ``test=follower`` runs this case and
       passes on the design, and fails on the C0 rule (F on the deepest
       channel, not held)
   * - C2
     - A channel below the bound can still lie almost as deep as the bound, so
       the C0 pick can lie far above the exact choice (16,900 bytes in the C1
       group with credit on the 18,000-byte channel).
     - major
     - Proposed: take the C0 path only when the bound term marks no channel,
       so that the pick lies less than W - L1 above the exact choice, and
       state that bound.
     - bench run with overlapping groups, every pick held to the stated bound
     - withdrawn with the C0 rule
   * - C3
     - A hold costs two cycles, since the follower's successor is also taken a
       cycle late; with W at most L1 every checked follower is held and a
       burst of 32 takes 63 cycles.
     - major
     - Proposed: add the follower's length to the marks and form a held
       follower's mask once. Tried at RTL: the subtraction of the length
       lengthened the check past the clock in synthesis (estimate -0.12 ns
       and worse), so it needs a registered form.
     - sustained runs that report cycles and HELD for W below L1, lags
       within 200 bytes, and the C1 group
     - open
   * - C4
     - A GROUP_MASK write sets the group's bound to the port bound for up to
       561 cycles at 16 channels a port, even for a write that only removes
       channels, so every checked follower of that group is held meanwhile.
     - minor
     - Proposed: load the port bound only for a write that adds channels, and
       walk the written group next.
     - mask writes during a burst with a deep channel elsewhere on the port
     - open
   * - C5
     - The section does not say what a reset of one domain alone does to the
       group masks, bounds and walk; a mask change without the bound's load
       would let a follower land beyond the window.
     - major
     - State that the masks, bounds and walk are in the core reset domain and
       their reset values, or treat any mask change as a write.
     - ``test=reset_ring``, ``test=reset_core`` and ``test=reset_both`` in the
       middle of a burst, with a header check against the window
     - open; in the RTL the group masks, the bounds and the walk all reset
       with the core reset, which the section does not yet say
   * - C6
     - The section's burst figures (37 cycles with 7 and 5 holds) do not
       follow from the stated cost of a hold, and a follower that waits for
       room or credit is not counted in HELD.
     - minor
     - State the cost of a hold and the interval that the run measures.
     - ``test=burst`` reporting first acceptance, last queue write, HELD and
       waits
     - withdrawn with the C0 rule
   * - C7
     - "Nothing is marked when W is at least 2L" holds only with channel time
       frozen; with time running the bound lies up to 37 bytes (73 at 32
       channels a port) above the group's largest backlog.
     - minor
     - State W of at least 2L + 73, and word the LINE_RATE = 0 remark against
       the group's largest backlog.
     - model with drain, bursts at W = 2L with time running
     - fixed in the text, with the service allowance (row W4); no run
   * - C8
     - The section registers the follower's set one edge early, and gives no
       timing budget for the marks' new path into the eligible-set flops.
     - minor
     - Say that the set is registered at the edge at which the follower
       leaves the mask stage, and give the path's budget at ss.
     - assertion that a follower never picks a marked channel in its first
       pick cycle, and a timing report of the paths from the backlogs to the
       eligible-set flops
     - withdrawn with the C0 rule
   * - C9
     - A FLOW_B write while a flow's descriptors are in flight leaves the
       window that those descriptors obey to a software rule.
     - minor
     - State which window a descriptor accepted before the write obeys.
     - bench FLOW_B write during a burst
     - open
   * - W1
     - A framer that holds one packet and asks for the next only when its
       line empties leaves the channel out of the round robin while it
       sends, so each packet also pays the request loop (about 2 x CHANNELS
       + 8 cycles). Behind 15 entries at LINE_RATE 65,535 and 32 channels the
       line starts about 1,152 bytes after its estimate, against an allowance
       of 1,057, and the next packet of the flow can arrive up to W + 87
       bytes early. A framer's own delay from header to line is not counted
       either.
     - major
     - The framer keeps a request outstanding at all times, so it has room
       for one more packet while its line sends, and starts each packet a
       fixed time after its header, the same on every channel of the group.
     - text (Window guarantee, Requests, integration notes)
     - fixed in the text
   * - W2
     - A ``LINE_RATE`` write during traffic leaves live horizons with the
       allowance of the old rate (from 3,057 to 4,380 a packet can land
       W + 19 bytes early), and a lower rate masks the horizon channel for
       packets that the stall table says are never masked.
     - major
     - Software rule: ``LINE_RATE`` is written only before traffic starts;
       the guarantee is stated at a constant line rate.
     - text (Software rules, Window guarantee)
     - fixed in the text
   * - W3
     - A ``CHANNEL_TIME`` write during traffic makes live horizons look
       expired or far ahead, and drops the tick of its cycle.
     - major
     - Already excluded by the software rule that ``CHANNEL_TIME`` is written
       only before traffic starts, which the reviewed sections did not show;
       the window guarantee now names it.
     - text
     - fixed in the text
   * - W4
     - "Nothing is marked when W is at least 2L + S" ignores the drain since
       the walk installed the bound (W = 269, L = 64, S = 141 at 32 channels
       a port still marks a channel).
     - minor
     - State the condition as W of at least 2L + S + E, with E the drain of
       33 x (PORT_CHANNELS + 1) cycles.
     - text
     - fixed in the text
   * - W5
     - The ports document put a request into the eligibility one edge later
       than the specification does.
     - minor
     - The request enters the eligibility at the edge at which it is
       counted, as the RTL does.
     - text
     - fixed in the text
   * - W6
     - "P arrives by T + U + L1 + S" can be one byte high when T steps at
       P's charge; the conclusion rests on F's length being at least 1.
     - minor
     - State that lengths are at least 1.
     - text
     - fixed in the text
   * - W7
     - The allowance masks the channel that holds a flow's horizon for the
       flow's next packet whenever its length plus window is below ``S``, so
       that packet waits up to ``S`` bytes of line time after the channel
       drains and every descriptor behind it waits too (a 64-byte pair with
       a window of 0 and 16 descriptors behind it took 1,094 cycles). A
       packet behind the one that set the horizon cannot land outside the
       window.
     - major
     - The window record keeps the channel that holds the horizon, and
       neither the horizon nor a forwarded arrival masks its own channel.
     - bench run followers (part horizonchannel), message model property
       of the horizon channel
     - fixed; part horizonchannel passes at commit 872fe6f and fails on the
       RTL before it, and the message model's property passes (run model-4)
