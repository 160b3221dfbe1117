Held cycles of bench run burst
==============================

Bench run ``burst`` sends 32 descriptors of one flow back to back into a group of channels 4 to 7
of one RF port while channel time stands still, and asks for one descriptor a cycle. On the RTL of
commit b506acc, the RTL of the layouts route-12 and b0-12, each RF port took 54 cycles with
``HELD`` advanced by 28 (*Bench run burst on the current RTL*). This record traces every follower
check and every held cycle of that run, on the released rule and on the follower rule of C0.

What was run
------------

The RTL, testbench and reference model of commit b506acc were copied to ``build/trace/src``, and
``$display`` lines were added to the copy of ``rtl/dbd_distributor.sv`` only. For every follower
check on each RF port they log F and its predecessor P (index in the burst and length), the three
terms of the check and the channels that each term marks, the lags and depths of channels 4 to 7,
P's pick with its lag, and F's mask as formed in the check cycle. Every recheck and every pick of
the burst's flow is logged as well. The same lines were added to a copy of the C0 source
(``build/trace/c0final``, the RTL, testbench and reference model with the RTL patched by
``eco/c0/01_follower_set.patch``), with one more line for the C0 rule. It logs the marked and the
unmarked channels, the unmarked channels below the sampled bound, F's eligible set as registered at
the consume edge, the marked channels that F's exact mask leaves open, and the hold request. The
testbench's mismatch limit (``MAX_ERRORS``) was raised from 25 to 100,000 in that copy only,
because the run reports 44 mismatches on RF port 1 and would otherwise stop there, before the
burst of RF port 0.

Both copies were built for the simulator as the bench's runs are built (``FUNCTIONAL`` cell models,
4 build threads) and run with ``+test=burst +period_ns=9.615`` on 2026-12-25, into ``build/trace``.
The two runs are named below.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - RF port 1
     - RF port 0
   * - trace-burst-a0
     - released (``build/trace/src``)
     - 32 descriptors in 54 cycles, ``HELD`` +28
     - 32 descriptors in 54 cycles, ``HELD`` +28
   * - trace-burst-c0
     - C0 follower rule (``build/trace/c0final``)
     - 32 descriptors in 37 cycles, ``HELD`` +7
     - 32 descriptors in 37 cycles, ``HELD`` +5

trace-burst-a0 gives the same figures as sim-burst-1, and trace-burst-c0 the same as c0-sim-1, so
the trace lines change no result. Cycles
are the testbench's core cycle count, and the held cycle is the one after its check. W was 3,000
bytes in every check. Because time stands still, T drops out of every compare below.

F's exact mask is its mask without P together with every channel ``c`` for which
``lag_c + L_F < lag_P + L1 - W``, where ``lag_P`` is the lag of P's pick before its charge and all
lags are those of the check cycle. The hold was needed when this mask differs from F's mask without
P. In every held cycle the exact mask agreed with the mask that the recheck formed, apart from P's
own channel in 5 held cycles of trace-burst-a0 and 3 of trace-burst-c0, which P's charge had
lifted out of the horizon mask.

Cause
-----

Each member channel also forms a single-channel group of another flow. Before the burst those flows
loaded channels 5, 6 and 7 with one packet each (1,033, 2,066 and 3,100 bytes on RF port 1, 966,
1,933 and 2,900 on RF port 0) and left channel 4 empty. The burst repeats the lengths 1,500, 64, 64
and 800 on RF port 1 and 1,500, 64, 64 and 300 on RF port 0. With time frozen the walked group bound
is the largest lag of the group, so ``U`` is the deepest channel's lag, or a charge term above it.

*Keelson-DBD specification*, section Group bound and hold rule, as released in 1.2, states that a
burst of equal lengths ``L`` goes at one descriptor a cycle only when ``W`` is at least ``2 x L``,
and it reasons that the shallowest-queue pick keeps the lags of the group within one packet and that
``U`` takes in the charge of P's predecessor. Here W is twice the longest packet, yet 28 of the 31
followers on each RF port were held (trace-burst-a0). The run breaks the assumption twice. The other
flows spread the lags by about one window before the first descriptor, and the pick goes by queue
depth, not by backlog. Channels 5 to 7 each hold one packet whatever its size, so the pick does not
prefer the smaller backlog. It put the 1,500-byte descriptors 4, 8 and 20 of RF port 1 on channel 7,
the deepest channel, because of the channels they could take channel 7 held the fewest packets. Each
of these picks raised the flow's horizon, which masked the shallow channels for the descriptors
behind it. On RF port 1 channel 4 took no descriptor after descriptor 5 and stayed at 1,628 bytes,
and by the end of the burst the spread had grown to 6,894 bytes on RF port 1 and 6,628 on RF port 0.

The check must cover every channel that P can take, so ``U`` is the largest lag in P's eligible
set, while P takes the shallowest queue. In the holds that were not needed, ``U`` lay above P's lag
by 1,831 bytes on average and at most 4,331 on RF port 1, and by 2,170 and at most 4,267 on RF port
0 (trace-burst-a0). Once the spread passes ``W - L1`` (1,500 bytes behind a 1,500-byte P, 2,936
behind a 64-byte P), the shallowest channel lies below ``U + L1 - W`` and every follower is held, so
the burst goes at one descriptor per two cycles. The three followers that were not held on each
port came right after descriptor 0 had put 1,500 bytes on channel 4, while the spread was still
below ``W - L1``.

Channel 4 made the check fire in all 28 holds on RF port 1 and in 25 on RF port 0, in all but one
on each port through the sampled bound, and in most of them F's own horizon had already masked it.
The check counts every enabled channel of the group, whether F can take it or not. In 12 holds
on RF port 1 and 16 on RF port 0 every marked channel was already masked for F. The hold was needed
only where P took the channel with the largest lag, which makes ``U`` exact.

.. list-table::
   :header-rows: 1

   * - Figure (trace-burst-a0)
     - RF port 1
     - RF port 0
   * - Follower checks
     - 31
     - 31
   * - Held cycles
     - 28
     - 28
   * - Holds needed (P's arrival masks a channel that F's own mask leaves)
     - 3
     - 4
   * - Holds not needed
     - 25
     - 24
   * - Holds in which every marked channel was already masked for F
     - 12
     - 16
   * - Holds with channel 4 marked
     - 28
     - 25

Held cycles of the released rule
--------------------------------

In the tables the term column gives each term that marked a channel, with its value, and ``U`` is
the largest of them. L1 is P's length. A mask lists the member channels that it masks.

RF port 1 (trace-burst-a0):

.. list-table::
   :header-rows: 1

   * - Check cycle
     - F (length)
     - P (L1)
     - Marked by term (its value)
     - U
     - Lags of 4 / 5 / 6 / 7
     - P's pick (lag)
     - F's mask without P
     - F's exact mask
     - Needed
   * - 4683
     - 1 (64)
     - 0 (1,500)
     - bound (3,100) on 4, 5
     - 3,100
     - 0 / 1,033 / 2,066 / 3,100
     - 4 (0)
     - none
     - none
     - no
   * - 4688
     - 5 (64)
     - 4 (1,500)
     - bound (3,100) on 4, 5 and last charge (2,866) on 5
     - 3,100
     - 1,564 / 1,097 / 2,866 / 3,100
     - 7 (3,100)
     - none
     - 5
     - yes
   * - 4690
     - 6 (64)
     - 5 (64)
     - charge before (4,600) on 4, 5
     - 4,600
     - 1,564 / 1,097 / 2,866 / 4,600
     - 4 (1,564)
     - 5
     - 5
     - no
   * - 4692
     - 7 (800)
     - 6 (64)
     - bound (4,600) on 4, 5
     - 4,600
     - 1,628 / 1,097 / 2,866 / 4,600
     - 6 (2,866)
     - none
     - none
     - no
   * - 4694
     - 8 (1,500)
     - 7 (800)
     - bound (4,600) on 4, 5
     - 4,600
     - 1,628 / 1,097 / 2,930 / 4,600
     - 5 (1,097)
     - none
     - none
     - no
   * - 4696
     - 9 (64)
     - 8 (1,500)
     - bound (4,600) on 4, 5, 6
     - 4,600
     - 1,628 / 1,897 / 2,930 / 4,600
     - 7 (4,600)
     - none
     - 4, 5, 6
     - yes
   * - 4698
     - 10 (64)
     - 9 (64)
     - bound (4,600) on 4 and charge before (6,100) on 4, 5, 6
     - 6,100
     - 1,628 / 1,897 / 2,930 / 6,100
     - 7 (6,100)
     - 4, 5, 6
     - 4, 5, 6
     - no
   * - 4700
     - 11 (800)
     - 10 (64)
     - bound (6,100) on 4, 5, 6 and charge before (6,164) on 4, 5, 6
     - 6,164
     - 1,628 / 1,897 / 2,930 / 6,164
     - 7 (6,164)
     - 4, 5
     - 4, 5
     - no
   * - 4702
     - 12 (1,500)
     - 11 (800)
     - bound (6,164) on 4, 5, 6 and charge before (6,228) on 4, 5, 6
     - 6,228
     - 1,628 / 1,897 / 2,930 / 6,228
     - 6 (2,930)
     - 4
     - 4
     - no
   * - 4704
     - 13 (64)
     - 12 (1,500)
     - bound (6,228) on 4, 5, 6 and charge before (3,730) on 4, 5
     - 6,228
     - 1,628 / 1,897 / 3,730 / 6,228
     - 5 (1,897)
     - 4, 5
     - 4, 5
     - no
   * - 4706
     - 14 (64)
     - 13 (64)
     - bound (6,228) on 4
     - 6,228
     - 1,628 / 3,397 / 3,730 / 6,228
     - 5 (3,397)
     - 4
     - 4
     - no
   * - 4708
     - 15 (800)
     - 14 (64)
     - bound (6,228) on 4
     - 6,228
     - 1,628 / 3,461 / 3,730 / 6,228
     - 6 (3,730)
     - 4
     - 4
     - no
   * - 4710
     - 16 (1,500)
     - 15 (800)
     - bound (6,228) on 4, 5, 6
     - 6,228
     - 1,628 / 3,461 / 3,794 / 6,228
     - 5 (3,461)
     - 4
     - 4
     - no
   * - 4712
     - 17 (64)
     - 16 (1,500)
     - bound (6,228) on 4, 5, 6 and charge before (4,261) on 4
     - 6,228
     - 1,628 / 4,261 / 3,794 / 6,228
     - 6 (3,794)
     - 4
     - 4
     - no
   * - 4714
     - 18 (64)
     - 17 (64)
     - bound (6,228) on 4 and charge before (5,294) on 4
     - 6,228
     - 1,628 / 4,261 / 5,294 / 6,228
     - 7 (6,228)
     - 4
     - 4
     - no
   * - 4716
     - 19 (800)
     - 18 (64)
     - bound (6,228) on 4 and charge before (6,292) on 4
     - 6,292
     - 1,628 / 4,261 / 5,294 / 6,292
     - 5 (4,261)
     - 4
     - 4
     - no
   * - 4718
     - 20 (1,500)
     - 19 (800)
     - bound (6,292) on 4 and charge before (4,325) on 4
     - 6,292
     - 1,628 / 4,325 / 5,294 / 6,292
     - 6 (5,294)
     - 4
     - 4
     - no
   * - 4720
     - 21 (64)
     - 20 (1,500)
     - bound (6,292) on 4, 5 and charge before (6,094) on 4, 5
     - 6,292
     - 1,628 / 4,325 / 6,094 / 6,292
     - 7 (6,292)
     - 4
     - 4, 5
     - yes
   * - 4722
     - 22 (64)
     - 21 (64)
     - bound (6,292) on 4 and charge before (7,792) on 4, 5
     - 7,792
     - 1,628 / 4,325 / 6,094 / 7,792
     - 6 (6,094)
     - 4, 5
     - 4, 5
     - no
   * - 4724
     - 23 (800)
     - 22 (64)
     - bound (7,792) on 4, 5 and charge before (6,158) on 4
     - 7,792
     - 1,628 / 4,325 / 6,158 / 7,792
     - 7 (7,792)
     - 4
     - 4
     - no
   * - 4726
     - 24 (1,500)
     - 23 (800)
     - bound (7,792) on 4, 5 and charge before (7,856) on 4, 5
     - 7,856
     - 1,628 / 4,325 / 6,158 / 7,856
     - 5 (4,325)
     - 4
     - 4
     - no
   * - 4728
     - 25 (64)
     - 24 (1,500)
     - bound (7,856) on 4, 5, 6 and charge before (5,125) on 4
     - 7,856
     - 1,628 / 5,125 / 6,158 / 7,856
     - 5 (5,125)
     - 4
     - 4
     - no
   * - 4730
     - 26 (64)
     - 25 (64)
     - bound (7,856) on 4 and charge before (6,625) on 4
     - 7,856
     - 1,628 / 6,625 / 6,158 / 7,856
     - 6 (6,158)
     - 4
     - 4
     - no
   * - 4732
     - 27 (800)
     - 26 (64)
     - bound (7,856) on 4 and charge before (6,222) on 4
     - 7,856
     - 1,628 / 6,625 / 6,222 / 7,856
     - 7 (7,856)
     - 4
     - 4
     - no
   * - 4734
     - 28 (1,500)
     - 27 (800)
     - bound (7,856) on 4 and charge before (7,920) on 4
     - 7,920
     - 1,628 / 6,625 / 6,222 / 7,920
     - 5 (6,625)
     - 4
     - 4
     - no
   * - 4736
     - 29 (64)
     - 28 (1,500)
     - bound (7,920) on 4, 6 and charge before (7,425) on 4
     - 7,920
     - 1,628 / 7,425 / 6,222 / 7,920
     - 6 (6,222)
     - 4
     - 4
     - no
   * - 4738
     - 30 (64)
     - 29 (64)
     - bound (7,920) on 4 and charge before (7,722) on 4
     - 7,920
     - 1,628 / 7,425 / 7,722 / 7,920
     - 7 (7,920)
     - 4
     - 4
     - no
   * - 4740
     - 31 (800)
     - 30 (64)
     - bound (7,920) on 4 and charge before (7,984) on 4
     - 7,984
     - 1,628 / 7,425 / 7,722 / 7,984
     - 5 (7,425)
     - 4
     - 4
     - no

RF port 0 (trace-burst-a0):

.. list-table::
   :header-rows: 1

   * - Check cycle
     - F (length)
     - P (L1)
     - Marked by term (its value)
     - U
     - Lags of 4 / 5 / 6 / 7
     - P's pick (lag)
     - F's mask without P
     - F's exact mask
     - Needed
   * - 14458
     - 1 (64)
     - 0 (1,500)
     - bound (2,900) on 4, 5
     - 2,900
     - 0 / 966 / 1,933 / 2,900
     - 4 (0)
     - none
     - none
     - no
   * - 14463
     - 5 (64)
     - 4 (1,500)
     - bound (2,900) on 5
     - 2,900
     - 1,564 / 1,030 / 2,233 / 2,900
     - 7 (2,900)
     - none
     - 5
     - yes
   * - 14465
     - 6 (64)
     - 5 (64)
     - charge before (4,400) on 5
     - 4,400
     - 1,564 / 1,030 / 2,233 / 4,400
     - 4 (1,564)
     - 5
     - 5
     - no
   * - 14467
     - 7 (300)
     - 6 (64)
     - bound (4,400) on 5
     - 4,400
     - 1,628 / 1,030 / 2,233 / 4,400
     - 6 (2,233)
     - 5
     - 5
     - no
   * - 14469
     - 8 (1,500)
     - 7 (300)
     - bound (4,400) on 4, 5
     - 4,400
     - 1,628 / 1,030 / 2,297 / 4,400
     - 7 (4,400)
     - none
     - none
     - no
   * - 14471
     - 9 (64)
     - 8 (1,500)
     - bound (4,400) on 4, 5, 6 and charge before (4,700) on 4, 5, 6
     - 4,700
     - 1,628 / 1,030 / 2,297 / 4,700
     - 5 (1,030)
     - 4, 5
     - 4, 5
     - no
   * - 14473
     - 10 (64)
     - 9 (64)
     - bound (4,700) on 4
     - 4,700
     - 1,628 / 2,530 / 2,297 / 4,700
     - 5 (2,530)
     - 4
     - 4
     - no
   * - 14475
     - 11 (300)
     - 10 (64)
     - bound (4,700) on 4
     - 4,700
     - 1,628 / 2,594 / 2,297 / 4,700
     - 6 (2,297)
     - none
     - none
     - no
   * - 14477
     - 12 (1,500)
     - 11 (300)
     - bound (4,700) on 4
     - 4,700
     - 1,628 / 2,594 / 2,361 / 4,700
     - 4 (1,628)
     - none
     - none
     - no
   * - 14479
     - 13 (64)
     - 12 (1,500)
     - bound (4,700) on 4, 5, 6
     - 4,700
     - 1,928 / 2,594 / 2,361 / 4,700
     - 7 (4,700)
     - none
     - 4, 5, 6
     - yes
   * - 14481
     - 14 (64)
     - 13 (64)
     - charge before (6,200) on 4, 5, 6
     - 6,200
     - 1,928 / 2,594 / 2,361 / 6,200
     - 7 (6,200)
     - 4, 5, 6
     - 4, 5, 6
     - no
   * - 14483
     - 15 (300)
     - 14 (64)
     - bound (6,200) on 4, 5, 6 and charge before (6,264) on 4, 5, 6
     - 6,264
     - 1,928 / 2,594 / 2,361 / 6,264
     - 7 (6,264)
     - 4, 5, 6
     - 4, 5, 6
     - no
   * - 14485
     - 16 (1,500)
     - 15 (300)
     - bound (6,264) on 4, 5, 6 and charge before (6,328) on 4, 5, 6
     - 6,328
     - 1,928 / 2,594 / 2,361 / 6,328
     - 7 (6,328)
     - none
     - 4
     - yes
   * - 14487
     - 17 (64)
     - 16 (1,500)
     - bound (6,328) on 4, 5, 6 and charge before (6,628) on 4, 5, 6
     - 6,628
     - 1,928 / 2,594 / 2,361 / 6,628
     - 5 (2,594)
     - 4, 5, 6
     - 4, 5, 6
     - no
   * - 14489
     - 18 (64)
     - 17 (64)
     - bound (6,628) on 4, 6
     - 6,628
     - 1,928 / 4,094 / 2,361 / 6,628
     - 5 (4,094)
     - 4, 6
     - 4, 6
     - no
   * - 14491
     - 19 (300)
     - 18 (64)
     - bound (6,628) on 4, 6
     - 6,628
     - 1,928 / 4,158 / 2,361 / 6,628
     - 5 (4,158)
     - 4, 6
     - 4, 6
     - no
   * - 14493
     - 20 (1,500)
     - 19 (300)
     - bound (6,628) on 4, 6
     - 6,628
     - 1,928 / 4,222 / 2,361 / 6,628
     - 5 (4,222)
     - 4
     - 4
     - no
   * - 14495
     - 21 (64)
     - 20 (1,500)
     - bound (6,628) on 4, 5, 6 and charge before (4,522) on 4, 6
     - 6,628
     - 1,928 / 4,522 / 2,361 / 6,628
     - 6 (2,361)
     - 4, 6
     - 4, 6
     - no
   * - 14497
     - 22 (64)
     - 21 (64)
     - bound (6,628) on 4
     - 6,628
     - 1,928 / 4,522 / 3,861 / 6,628
     - 6 (3,861)
     - 4
     - 4
     - no
   * - 14499
     - 23 (300)
     - 22 (64)
     - bound (6,628) on 4
     - 6,628
     - 1,928 / 4,522 / 3,925 / 6,628
     - 6 (3,925)
     - 4
     - 4
     - no
   * - 14501
     - 24 (1,500)
     - 23 (300)
     - bound (6,628) on 4
     - 6,628
     - 1,928 / 4,522 / 3,989 / 6,628
     - 6 (3,989)
     - 4
     - 4
     - no
   * - 14503
     - 25 (64)
     - 24 (1,500)
     - bound (6,628) on 4, 5, 6 and charge before (4,289) on 4
     - 6,628
     - 1,928 / 4,522 / 4,289 / 6,628
     - 7 (6,628)
     - 4
     - 4, 5, 6
     - yes
   * - 14505
     - 26 (64)
     - 25 (64)
     - bound (6,628) on 4 and charge before (8,128) on 4, 5, 6
     - 8,128
     - 1,928 / 4,522 / 4,289 / 8,128
     - 7 (8,128)
     - 4, 5, 6
     - 4, 5, 6
     - no
   * - 14507
     - 27 (300)
     - 26 (64)
     - bound (8,128) on 4, 5, 6 and charge before (8,192) on 4, 5, 6
     - 8,192
     - 1,928 / 4,522 / 4,289 / 8,192
     - 7 (8,192)
     - 4, 5, 6
     - 4, 5, 6
     - no
   * - 14509
     - 28 (1,500)
     - 27 (300)
     - bound (8,192) on 4, 5, 6 and charge before (8,256) on 4, 5, 6
     - 8,256
     - 1,928 / 4,522 / 4,289 / 8,256
     - 7 (8,256)
     - 4
     - 4
     - no
   * - 14511
     - 29 (64)
     - 28 (1,500)
     - bound (8,256) on 4, 5, 6 and charge before (8,556) on 4, 5, 6
     - 8,556
     - 1,928 / 4,522 / 4,289 / 8,556
     - 5 (4,522)
     - 4, 5, 6
     - 4, 5, 6
     - no
   * - 14513
     - 30 (64)
     - 29 (64)
     - bound (8,556) on 4, 6 and charge before (6,022) on 4
     - 8,556
     - 1,928 / 6,022 / 4,289 / 8,556
     - 5 (6,022)
     - 4, 6
     - 4, 6
     - no
   * - 14515
     - 31 (300)
     - 30 (64)
     - bound (8,556) on 4, 6 and charge before (6,086) on 4
     - 8,556
     - 1,928 / 6,086 / 4,289 / 8,556
     - 5 (6,086)
     - 4, 6
     - 4, 6
     - no

Trace lines of a needed hold and of one that was not needed, RF port 1 (trace-burst-a0). At cycle
4688 P takes channel 7, the deepest, and its arrival of 4,600 masks channel 5 for F. At cycle 4704
the bound of 6,228 marks channels 4 to 6 while P takes channel 5 at 1,897, and F's mask is the same
with or without P::

   TRACE p1 cyc=4688 CHECK F=5/64 P=4/1500 W=3000 L1=1500 gap=-1500 LB=3100 last=2866@6 prev=1097@5 lags 4:1564/2 5:1097/2 6:2866/2 7:3100/1
   TRACE p1 cyc=4688   held=45 byLB=45 byLast=5 byPrev=- Ppick=7 P_lag=3100 P_leaves=1 A_P-T=4600 Fmask_noP=- Fmask_exact=5 needed=1 hold_req_next=1
   TRACE p1 cyc=4689 HELD F=5/64 recheck_mask=5 eligible_next=467 lags 4:1564/2 5:1097/2 6:2866/2 7:4600/2
   TRACE p1 cyc=4704 CHECK F=13/64 P=12/1500 W=3000 L1=1500 gap=-1500 LB=6228 last=none prev=3730@6 lags 4:1628/3 5:1897/3 6:3730/4 7:6228/5
   TRACE p1 cyc=4704   held=456 byLB=456 byLast=- byPrev=45 Ppick=5 P_lag=1897 P_leaves=1 A_P-T=3397 Fmask_noP=45 Fmask_exact=45 needed=0 hold_req_next=1
   TRACE p1 cyc=4705 HELD F=13/64 recheck_mask=4 eligible_next=567 lags 4:1628/3 5:3397/4 6:3730/4 7:6228/5

Each lag is followed by the channel's depth. ``last`` and ``prev`` are the charges of the last edge
and of the edge before, as new lag and channel, and ``none`` means that no channel was charged.
``held`` lists the marked channels, and ``byLB``, ``byLast`` and ``byPrev`` the channels that each
term marks.

Remaining holds of the C0 follower rule
---------------------------------------

The C0 rule keeps the marks of the released check, which leave out F's own length. F's eligible
set, registered at the edge at which the mask stage takes F, leaves out the marked channels, and F
is held only when some channel is marked and no unmarked enabled channel of the group has
``lag_c < LB``. A held follower forms its mask again with P's exact arrival, as before. Under this
rule the hold was needed when F's exact mask covers an unmarked channel that F's mask without P
leaves open, because F would otherwise have picked among the unmarked channels without P's arrival.

.. list-table::
   :header-rows: 1

   * - Figure (trace-burst-c0)
     - RF port 1
     - RF port 0
   * - Follower checks
     - 31
     - 31
   * - Checks with a marked channel
     - 28
     - 28
   * - Held cycles
     - 7
     - 5
   * - Holds needed (P's arrival masks an unmarked channel that F's own mask leaves)
     - 0
     - 0
   * - Holds with an unmarked channel exactly at ``LB``
     - 3
     - 3
   * - Holds whose unmarked channels had all been charged on the last two edges
     - 4
     - 2
   * - Holds after which F took a marked channel
     - 5
     - 2
   * - Followers let through with a marked channel that took a channel at or above ``LB``
     - 9
     - 8

On RF port 1 the 32 picks of the burst's flow span cycles 4683 to 4721, 39 cycles with the 7 held
cycles among them, and on RF port 0 cycles 15993 to 16029, 37 cycles with 5 held. The testbench
counts the cycles between the first and the last acceptance of the burst, which gives 37 on each
port.

In every hold the marks covered the shallow channels (4 and 5, 4 and 6, or 4 to 6) and left only the
deep ones unmarked, channel 7 alone or with channel 5 or 6. None of them lay below the sampled
bound, for one of two reasons. With time frozen the walked bound is the largest lag of the group, so
the channel that set the bound sits exactly at ``LB`` until it is charged again (3 holds on each
port). In the other holds every unmarked channel had been charged on the last edge or on the edge
before, which the sampled bound misses, and so lay above it. At cycle 16007 on RF port 0, for
example, channel 6 had just been charged to 5,125 and channel 7 to 5,064, against a sampled bound of
4,764. The marks follow ``U``, which takes in those charges, while the test for an unmarked channel
below the bound does not.

No hold was needed. P's exact arrival masked no unmarked channel in any of the 62 checks, as the
rule's safety argument requires, so every remaining hold is the rule's choice to keep F off the
channels at or above the bound, not a window fault. In 7 holds the held cycle paid off, and after
the recheck F took a marked channel 2,067 to 3,862 bytes below the shallowest unmarked channel.
At cycles 4690, 4696, 4711 and 16011 F's exact mask left that channel open, and at cycles 4692,
4698 and 16013 F took P's own channel, which P's charge had lifted out of F's horizon mask. In the
other 5 holds F took an unmarked channel after all. At cycles 4716, 4718, 16007 and 16009 the
recheck gave F the same channels that it already had, and at cycle 16001 it opened channel 6 as
well, but F took channel 7, which held fewer packets.

The hold decides only whether F waits. When some unmarked channel lies below the bound, F keeps
every unmarked channel in its eligible set, and the pick goes by queue depth, so a channel at or
above the bound can still take F. This happened in 9 checks on RF port 1 and 8 on RF port 0, 13
times on channel 7. With the marks and F's horizon keeping the shallow channels out, channel 6 of
RF port 1 took no descriptor after descriptor 6 and stayed at 2,194 bytes, and channel 4 of RF
port 0 none after descriptor 5 (1,628 bytes). By the end of the burst the spread was 7,326 bytes
on RF port 1 and 5,489 on RF port 0.

In the tables the term column gives each term that marked a channel, with its value. Each unmarked
channel is given with its lag and whether it sat at ``LB`` or had been charged on the last edge or
on the edge before. F's pick is the one after the recheck, with the lag of its channel at the pick.

RF port 1 (trace-burst-c0):

.. list-table::
   :header-rows: 1

   * - Check cycle
     - F (length)
     - P (L1)
     - Marked by term (its value)
     - LB
     - Unmarked channels (lag)
     - P's pick (lag)
     - F's exact mask
     - F's pick after the recheck (lag)
     - Needed
   * - 4690
     - 8 (1,500)
     - 7 (800)
     - bound (4,600) on 4, 5, 6
     - 4,600
     - 7 (4,600, at LB)
     - 7 (4,600)
     - none
     - 4 (1,564)
     - no
   * - 4692
     - 9 (64)
     - 8 (1,500)
     - bound (4,600) on 4, 5, 6 and charge before (5,400) on 4, 5, 6
     - 4,600
     - 7 (5,400, charged edge before)
     - 4 (1,564)
     - 4, 5, 6
     - 4 (3,064)
     - no
   * - 4696
     - 12 (1,500)
     - 11 (800)
     - bound (5,400) on 4, 5, 6 and last charge (5,464) on 4, 5, 6
     - 5,400
     - 7 (5,464, charged last edge)
     - 4 (3,128)
     - none
     - 5 (1,897)
     - no
   * - 4698
     - 13 (64)
     - 12 (1,500)
     - bound (5,464) on 4, 5, 6 and charge before (3,928) on 5, 6
     - 5,464
     - 7 (5,464, at LB)
     - 5 (1,897)
     - 5, 6
     - 5 (3,397)
     - no
   * - 4711
     - 25 (64)
     - 24 (1,500)
     - bound (7,092) on 4, 6 and last charge (7,892) on 4, 5, 6 and charge before (5,825) on 6
     - 7,092
     - 7 (7,892, charged last edge)
     - 5 (5,825)
     - 6
     - 4 (4,856)
     - no
   * - 4716
     - 29 (64)
     - 28 (1,500)
     - bound (7,892) on 4, 6 and last charge (8,125) on 4, 6 and charge before (7,956) on 4, 6
     - 7,892
     - 5 (8,125, charged last edge), 7 (7,956, charged edge before)
     - 7 (7,956)
     - 4, 6
     - 5 (8,125)
     - no
   * - 4718
     - 30 (64)
     - 29 (64)
     - bound (8,125) on 4, 6 and charge before (9,456) on 4, 6
     - 8,125
     - 5 (8,125, at LB), 7 (9,456, charged edge before)
     - 5 (8,125)
     - 4, 6
     - 7 (9,456)
     - no

RF port 0 (trace-burst-c0):

.. list-table::
   :header-rows: 1

   * - Check cycle
     - F (length)
     - P (L1)
     - Marked by term (its value)
     - LB
     - Unmarked channels (lag)
     - P's pick (lag)
     - F's exact mask
     - F's pick after the recheck (lag)
     - Needed
   * - 16001
     - 9 (64)
     - 8 (1,500)
     - bound (4,400) on 4, 5, 6 and last charge (4,700) on 4, 5, 6
     - 4,400
     - 7 (4,700, charged last edge)
     - 6 (2,061)
     - 4, 5
     - 7 (4,700)
     - no
   * - 16007
     - 14 (64)
     - 13 (64)
     - bound (4,764) on 4, 5 and last charge (5,125) on 4, 5 and charge before (5,064) on 4, 5
     - 4,764
     - 6 (5,125, charged last edge), 7 (5,064, charged edge before)
     - 7 (5,064)
     - 4, 5
     - 6 (5,125)
     - no
   * - 16009
     - 15 (300)
     - 14 (64)
     - bound (5,125) on 4, 5 and charge before (5,128) on 4, 5
     - 5,125
     - 6 (5,125, at LB), 7 (5,128, charged edge before)
     - 6 (5,125)
     - 4, 5
     - 7 (5,128)
     - no
   * - 16011
     - 16 (1,500)
     - 15 (300)
     - bound (5,128) on 4, 5 and charge before (5,189) on 4, 5
     - 5,128
     - 6 (5,189, charged edge before), 7 (5,128, at LB)
     - 7 (5,128)
     - none
     - 5 (1,266)
     - no
   * - 16013
     - 17 (64)
     - 16 (1,500)
     - bound (5,189) on 4, 5 and charge before (5,428) on 4, 5
     - 5,189
     - 6 (5,189, at LB), 7 (5,428, charged edge before)
     - 5 (1,266)
     - 4, 5
     - 5 (2,766)
     - no

Trace lines of a hold that paid off and of one that did not (trace-burst-c0). At cycle 4690 on RF
port 1 the bound of 4,600 marks channels 4 to 6, and channel 7, the only unmarked channel, sits at
the bound. After the recheck F takes channel 4 at 1,564. At cycle 16007 on RF port 0 both unmarked
channels lie above the sampled bound of 4,764 through the charges of the last two edges, and after
the recheck F takes one of them anyway::

   TRACE p1 cyc=4690 CHECK F=8/1500 P=7/800 W=3000 L1=800 gap=-2200 LB=4600 last=2194@6 prev=1897@5 lags 4:1564/2 5:1897/3 6:2194/3 7:4600/2
   TRACE p1 cyc=4690   held=456 byLB=456 byLast=- byPrev=- Ppick=7 P_lag=4600 P_leaves=1 A_P-T=5400 Fmask_noP=- Fmask_exact=- needed=0 hold_req_next=1
   TRACE p1 cyc=4690   C0 marked=456 unmarked=7 unmarked_below_LB=- Fset=7 exact_opens=456 c0_needed=0 c0_hold=1
   TRACE p1 cyc=4691 HELD F=8/1500 recheck_mask=- eligible_next=4567 lags 4:1564/2 5:1897/3 6:2194/3 7:5400/3
   TRACE p1 cyc=4692 PICK D=8/1500 ch=4 lag_before=1564 eligible=4567 lags 4:1564/2 5:1897/3 6:2194/3 7:5400/3
   TRACE p0 cyc=16007 CHECK F=14/64 P=13/64 W=3000 L1=64 gap=-2936 LB=4764 last=5125@6 prev=5064@7 lags 4:1628/3 5:1266/2 6:5125/6 7:5064/5
   TRACE p0 cyc=16007   held=45 byLB=45 byLast=45 byPrev=45 Ppick=7 P_lag=5064 P_leaves=1 A_P-T=5128 Fmask_noP=45 Fmask_exact=45 needed=0 hold_req_next=1
   TRACE p0 cyc=16007   C0 marked=45 unmarked=67 unmarked_below_LB=- Fset=67 exact_opens=- c0_needed=0 c0_hold=1
   TRACE p0 cyc=16008 HELD F=14/64 recheck_mask=45 eligible_next=67 lags 4:1628/3 5:1266/2 6:5125/6 7:5128/6
   TRACE p0 cyc=16009 PICK D=14/64 ch=6 lag_before=5125 eligible=67 lags 4:1628/3 5:1266/2 6:5125/6 7:5128/6

``Fset`` is F's eligible set as registered at the edge of the check, ``exact_opens`` lists the
marked channels that F's exact mask leaves open, and ``c0_hold`` is the hold request.

An earlier variant of the C0 rule also took F's length in the marks and held F only when no
unmarked channel lay in the band ``lag_c < LB + L1 - L_F``. Traced in the same way (run
trace-burst-c0-band, ``build/trace/c0src``, log ``build/trace/trace-burst-c0.log``), it gave 34
cycles on RF port 1 (``HELD`` +3) and 35 on RF port 0 (``HELD`` +5). It was not kept, because the
subtraction of F's length lengthened the check past the clock in synthesis, with an estimated
slack of -0.12 ns.

Not traced
----------

Only bench run ``burst`` with seed 1 was traced, and none of the other 13 runs. The holds were
judged by the masks alone. Whether F, let through, would have picked a different channel depends on
the depths after P's charge and was not followed for the released rule. Besides its two rate
mismatches, trace-burst-c0 reported 85 mismatches that were not traced, 38 on the reference model's
channel choice, 21 on queue order and 26 on channel registers read after the burst. No assertion of
the block failed in the run. Of the other variants of the C0 rule only the band variant was traced.
The trace ran on the RTL only, not on a netlist, and no trace line is part of the design or of its
testbench.
