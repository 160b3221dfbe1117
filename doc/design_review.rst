=========================
Keelson-DBD design review
=========================

The plan of Keelson-DBD was checked against the requirements alone, by working
concrete cases through it: budgets against the floorplan and the corners, the
pipeline's hazards, resets, and the links to the queue manager, the framers
and the ring. Each row below is a fault that a case showed, with its fix in
*Keelson-DBD specification* and *Keelson-DBD ports and registers*. Rows R1 to
R11 come from the first pass and rows S1 to S5 from the second.

The last column says whether the cover has been run. Nothing has been run yet,
so every cover is planned. Bench runs are named ``test=NAME``, and the Murphi
models ``dbd_pipeline`` and ``dbd_messages`` run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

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
     - The pick ANDs the registered set with live credit-not-zero and
       not-full bits. A full channel sits at no depth level.
     - ``test=fullqueue`` and ``dbd_pipeline``, with assertions on depth and
       credit in every run
     - planned
   * - R2
     - Flows F, G, F: the second F reads its horizon before the first F writes
       it, and the pick stage holds G, so it lands 1.25 ms ahead with a 1 ms
       window. With four flows between, read and write share an edge.
     - critical
     - The horizon is forwarded from the pick and queue-write stages and from
       a register of the last written horizon. The newest match wins and the
       write-back takes the maximum.
     - ``test=sameflow`` (gaps 1 to 5) and ``dbd_pipeline``
     - planned
   * - R3
     - A flow idle for 320 s reads its 32-bit horizon as far ahead, masks its
       whole group and blocks the link for about 300 s.
     - critical
     - A horizon more than 2^19 bytes ahead is expired. A scrub clamps records
       more than 2^20 behind, with a pass bound of 5.30 ms.
     - ``test=wrap``, with an assertion on the pass bound
     - planned
   * - R4
     - Taking the latest arrival over a predecessor's eligible channels put a
       32-way maximum (about 18 ns at ss) into one cycle.
     - critical
     - Each group keeps an upper bound of its channels' backlog. A follower is
       held one cycle only when the bound could change its mask.
     - ``dbd_pipeline`` (hold rule), and mask stage timing at the first placed
       run, runs/
     - planned
   * - R5
     - A follower was masked off three shallow channels by a deep channel of
       an overlapping group and went to a full channel.
     - major
     - The hold rule of R4 replaces the conservative horizon, so the bound only
       holds a follower and never places it.
     - ``test=workload`` (overlapping groups, ``HELD`` reported) and ``test=skew``
     - planned
   * - R6
     - A non-bonded flow above 55.6 Mbps keeps its channel full. Each of its
       descriptors waits about 218 us in the pick, and the block carries under
       0.4 Gbps.
     - major
     - ``desc_group_ready`` tells the queue manager which groups can take
       descriptors, and the remaining stalls are bounded.
     - ``test=overload``
     - planned
   * - R7
     - After a core reset the first descriptor reads swept word A (group 0,
       invalid) and waits on an empty mask that is never refreshed. Credit
       returns lost in the sweep leave every channel at zero.
     - major
     - ``desc_ready`` waits for ``CTRL.enable``. A waiting descriptor selects
       its masks again every cycle. The credit part is replaced by S3.
     - ``test=reset_core`` and ``test=masked`` (a mask write releases a waiting
       descriptor)
     - planned
   * - R8
     - A ring reset clears the held request words while the core's synchronizer
       has already seen the request, and the core serves an all-zero request.
       The response words have the same fault under a core reset.
     - major
     - The held words have no reset. Only the handshake levels and the state
       machines are reset.
     - ``test=reset_ring``, ``test=reset_core``, ``test=reset_both`` (every
       cycle of a ring transfer, random start) and ``dbd_messages``
     - planned
   * - R9
     - At 55% the 3:2 core is 3,374 um wide, but the regions needed 3,466 um,
       and the 512x32 west-face pins cannot touch the west edge.
     - critical
     - A 40 um west routing gap and a middle region that takes the rest
       (768 um with the real macro sizes).
     - floorplan script width report
     - planned
   * - R10
     - The 256x32 has port-0 data on its south face and port-1 data on its
       north face, so both buses open into the row channels, which 60 um
       cannot carry.
     - major
     - Unrotated queue macros with row channels of at least 100 um, using the
       height below the keep-out. The east column fits with 9 um to spare.
     - global route overflow at the first routed run (not yet run)
     - planned
   * - R11
     - Bank mux, group decode and a 64 to 1 mask selection after the half-cycle
       SRAM read need 3.86 ns against 3.7 ns.
     - major
     - Only the 6-bit group is registered after the read, and the mask is
       selected in the mask stage.
     - flow-result and mask stage timing at ss at the first placed run, runs/
     - planned
   * - S1
     - A framer fetches six packets from channel A and empties its queue, but
       A's line stays busy for 9,000 bytes. The next packet of the flow goes to
       idle B and arrives about 9,000 bytes early with a 4,000-byte window.
     - critical
     - Each channel counts bytes dequeued and not yet sent, drained at the line
       rate, and the arrival estimate includes them.
     - ``test=skew`` (a fetch burst, then an idle channel) and ``dbd_pipeline``
     - planned
   * - S2
     - A one-channel group with one free entry shows ready, the queue manager
       sends two descriptors, and the second waits up to 218 us for a dequeue
       while other channels run dry.
     - major
     - A group is ready only with 8 free entries and 8 credits on one channel,
       which covers every descriptor that can still arrive. The queue
       manager's reaction time is one cycle.
     - ``test=overload`` and ``test=fullqueue``
     - planned
   * - S3
     - A core reset alone clears the queues, so the framer never returns their
       credits, and returns during and just after the reset are lost. A
       channel restarts at zero credit and never becomes eligible.
     - critical
     - ``CH_CREDIT`` loads each channel's credit. Returns are dropped while a
       channel is disabled, and software loads credit before it enables.
     - ``test=reset_core`` (reload, then a return in the first enabled cycle)
     - planned
   * - S4
     - Two requests on an empty channel set one pending flag, so one header
       comes back. The framer keeps counting the second, and after a few
       repeats it stops asking with packets queued.
     - critical
     - A 4-bit outstanding-request counter per channel. A framer keeps at most
       15 requests outstanding per channel.
     - ``test=requests``
     - planned
   * - S5
     - The node starts a response after one idle input cycle, and a frame for
       another node arrives in the next cycle. With no back-pressure the frame
       is lost or both are corrupted.
     - critical
     - A response starts only when nothing waits to be forwarded, and words
       that arrive during it are buffered and leave in order after it.
     - ``test=ring`` and ``dbd_messages``
     - planned
