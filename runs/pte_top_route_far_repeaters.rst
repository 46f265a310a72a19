.. ============================================================================
.. pte_top_route_far_repeaters.rst  Repeaters on far write nets that go round
.. ============================================================================

=====================================================
Repeaters on far write nets that go round (run T13)
=====================================================

:Stages: top-route, hold ECO and finish, run by hand in a separate work
         tree with its own build folder
:Start: run T12's clock-tree database (views of partition run P15)
:Flow commit: 782c5e4, with the detailed router at 4 threads instead of 8
:Threads: 4

1. Cause
========

Run T12 ended with 536 pins over the 320 ps slew limit at SS, on far write
nets that the global route sent down a strip or the spine on M2 to M5. The
router's own gcell grid, read back after a global route, showed why. Over
a near partition it counts about 125 of every 160 M7 tracks in 10 um as
taken, and in the spine 20, while the bus plan finds 1,847 of the 2,427 M7
tracks over the partition free of supply straps. The global route sent 254
of each far bus's 626 nets round the partition. Two trials on the global
route alone did not change that:

==============================================  ==============  ========
Trial                                           Nets over M7    Overflow
==============================================  ==============  ========
none                                            372 and 373     0
M3 and M5 cut to 15% in the strips, 40% in the  366 and 356     896
spine, level with the near partitions
partition's M6 obstruction removed for the      372 and 373     0
router, M6 barred over the partitions instead
==============================================  ==============  ========

2. Fix
======

Each far write net that the global route sends round its near partition
gets one BUFx4 repeater in its strip or the spine, level with the near
partition's middle, and is routed again (commit 782c5e4). The far-input
hold cells count the nets after the repeaters.

3. Results
==========

The global route placed 505 repeaters with no overflow. The figures below
are the flow's reports at SS.

===================================  ============  ============
Figure                               T9 and T12    T13
===================================  ============  ============
Slew pins at global route, repaired  227           5
Hold after the hold stage, SS / FF   -5.6 / -4.8   +10.0 / +10.0
                                     (T11)
Detailed route markers               0             0
Hold ECO endpoints                   133           144
Final setup at SS                    0.0 ps        0.0 ps
Final hold, SS / FF                  +10.6 / +6.2  +9.2 / +7.1
Slew pins at SS, sign-off            536           220
Slew pins at TT and FF, sign-off     415 and 339   128 and 99
Worst slew at SS, sign-off           639.3 ps      457.3 ps
===================================  ============  ============

Sign-off's electrical and slack checks ran on T13's final database with
the views it was built on. Slack passes in both modes at every corner, and
electrical stays open::

    fail slew/func/SS: 220 pins over; worst u_occupancy_pool/_1429_/A2 0.4573 ns (at most 0.32),
      far_repeater_493/A 0.4218 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 97 s

On extracted parasitics the repeaters' own inputs took most of the
remaining misses (190 of 220 in the flow's report), up to 422 ps::

    far_repeater_493/A                    320.00  421.78 -101.78 (VIOLATED)
    far_repeater_495/A                    320.00  419.45  -99.45 (VIOLATED)

The net from the far partition's pin to its repeater was read at the time
as running along the channel and half the strip, up to about 150 um. That
reading was wrong. The final database of T13, read again after run T14,
has 504 of its 505 repeaters between y = 15 and 35 um, beside the stations,
and only one level with the near partition's middle. The hold stage's
loops that move the hold cells of the far write nets beside their loads
also moved the repeaters, so the net before each repeater ran the whole
strip. Run T14 and commit 52b8c10 give the cause and the fix.

4. Not checked
==============

T13 ran on P15's views, which predate the partition's RTL changes, and in
a work tree outside the repository's build folder, with the detailed
router at 4 threads. Only the electrical and slack checks of sign-off were
run on it. All figures rest on the typical-only SRAM views and are
estimates.
