First mutant run
================

``signoff run signoff/dbd.toml --only lock,design,bench,mutants -j 8`` on commit 19227a4, 2026-12-23,
took 11.5 minutes. lock, design and bench passed (16 of 16 bench items); mutants failed::

    fail all: 60 % (at least 85), 18 of 30 caught (3 others proved equivalent, 1 set aside)
    fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)

Most survivors changed behaviour that the bench saw only through exact headers: the dequeued but
unsent bytes of single channels on both RF ports, the request limit and token count on RF port 1,
register writes that spill into CH_RATE of channel 0 or miss CH_BUCKET of channel 14, one queue
macro's chip select, and the shallowest pick of one channel. Others sit in the skew tracker's
limits, the scrub's cancel, the ingress skid and the register response path.

Fix and result
--------------

New phases at the end of ``test=requests`` read back every register that a write burst could touch,
write and read a queue word on every macro, count requests and tokens on RF port 1, test the
shallowest pick on every channel and drain backlogs by a counted number of byte ticks. Rebuilt with
each surviving mutant and run alone, they add mismatches for survivors 3, 8, 17, 18, 22, 31, 93,
95, 104 and 105. These were not rerun through the sign-off command.

On the unmutated RTL the new phases fail (commit c00f3f1)::

    MISMATCH 224303.3 ns, cycle 23326: tokens after one dequeue at rate 0 (02a5) reads 00000000, expected fffffed4
    MISMATCH 743946.6 ns, cycle 77365: 2 accepted descriptors never delivered (waiting 0)

Both were faults of the new phases, not of the RTL. The RF port 1 token phase sent its first
descriptors before its flow configuration writes had landed, so they went out with the flow's old
word A, and it left channel 37's bucket at -4,795 bytes with a rate of 0, so the later pick phase
found two packets that could never be served. With the phase waiting for its writes and refilling the
bucket, all twelve runs pass again (commit bcae62e). Survivors 2, 13, 21, 23, 26, 28, 96, 97, 102, 103 and
109 have no new test yet.

Second run
----------

The same command on commit bcae62e took 9 minutes. Control logic now passes and all modules still
miss the bar::

    fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
    control: 15 of 20 caught (75 %, at least 70)

Survivors 2, 13, 21, 23, 26 and 28 (the skew tracker's limit arithmetic, the window memory's slot
request, one live bit of the pick and one RF port 1 hold bit) and 96, 97, 102, 103 and 109 in control
logic still have no test that catches them.
