.. ============================================================================
.. pte_top_route_p39_views.rst   Top on the current RTL with P39's views
.. ============================================================================

=======================================================
Top on the current RTL with the partition's P39 views
=======================================================

:Runs: T22 (trial) and T23
:Stages: top-abstract to top-finish (``make top-finish TOP_PARTITION_VIEWS=build/pte_port/views``)
:RTL commit: 0f5efc7
:Flow commit: 66ba926 (T23), sign-off on 422a16a
:Partition views: run P39, final database (T23), routed database (T22)
:Threads: 8

1. Purpose
==========

T23 is the top's layout on the current RTL and on the final views of the
signed-off partition run P39. T22 was a trial on views written by hand
from P39's routed database, with ``flow/pte_port/abstract.tcl`` one
corner a session, started while the partition's ECOs ran. Its LEF is
equal to that of the final views, and it was stopped in its detailed
route once the final views were written. No figure of T22 stands for
the layout.

A first trial on views of P39's clock tree database stopped at the tree
stage. Those views gave 361.8 ps of partition insertion at SS, against
295.2 ps from the routed database, and the top's mean insertion came to
758.1 ps against the 720 ps target. Views of an unrouted partition are
therefore no ground for the top's tree.

2. Global route overflow
========================

T23's first global route stopped with 217 overflows on M6, where T22's
had cleared its overflow in 11 of the router's 15 extra rounds::

    M6     513688     44874     8.74%     3 /  0 / 217
    global_route: 217 gcell overflows; see build/pte_top/reports/route_congestion.rpt

The final views gave 4,287 hold cells at the tree stage against 4,003 in
T22, and M6 demand rose from 37,408 to 44,874. Two trials of the global
route on T23's tree database separated the causes. With 50 extra rounds
the overflow cleared after 17. With M6 held back by 0.05 instead of 0.10
and 15 rounds, the same 217 overflows were left, so the overflow is a
detour that needs more rounds and not a lack of M6 tracks. The route
stage now allows 30 extra rounds (commit 66ba926), which leaves a route
that clears earlier unchanged. T23's second global route cleared after
17 rounds.

3. Results
==========

The figures below come from the flow's reports.

======================================  ==============  ==============
Figure                                  T22 (trial)     T23
======================================  ==============  ==============
Partition insertion at SS (view)        295.2 ps        294.9 ps
Top clk insertion at SS, mean           672.5 ps        679.5 ps
Shift-mode hold cells at the tree       not read        523
Tree stage hold cells                   4,003           4,287
Global route overflow, rounds           0, 11           0, 17
Setup and hold at SS after route hold   0.0, +22.9 ps   0.0, +25.6 ps
Detailed route markers                  stopped         0
Setup at SS after detailed route        stopped         -16.4 ps
Hold ECO endpoints, slew nets           stopped         1,442, 180
ECO route markers                       stopped         0
Second slew round nets                  stopped         31
Second ECO route markers                stopped         0
Threshold swap cells                    stopped         72
Final setup at SS                       stopped         0.0 ps (met)
Final hold at SS and FF                 stopped         +28.1, +7.0 ps
Top clk insertion at SS, final mean     stopped         651.9 ps
======================================  ==============  ==============

The worst shift-mode hold path before repair again ends at the register
crossing's request synchronizer, at -581.1 ps, where T21 read -604.1 ps.

The threshold swap took setup at SS from -33.7 ps to 0.0 ps with its
25 ps margin. T23's run from the tree stage to its GDS took 2 h 11 min
at 8 threads, of which the two ECO routes took 38 and 39 minutes.

4. Sign-off
===========

T23's sign-off ran every check but lvs (``--only``, since lvs outgrows
the machine, section 1 of the README), with ``--record``, in 49 minutes
at 12 cores. It passed 27 checks and failed electrical::

    FAIL  electrical   11 of 13 items passed, 115 s
      fail slew/func/SS: 429 pins over; worst u_station2/noc_wr_data[10]$_DFF_P_/SE
      0.3554 ns (at most 0.32)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL pte_top (not signed off): 27 passed; failed: electrical

==================================  ===============================
Figure                              T23 sign-off
==================================  ===============================
Setup at SS                         0.0 ps (latch, ``u_port1``
                                    scan output to its lockup)
Hold at SS and FF                   +28.1 ps, +7.0 ps
IR drop, VDD and VSS                1.78% and 1.76% against 2%
Mutants, all and control            28 of 30, 20 of 20
Worst slew at SS                    355.4 ps against 320 ps (fail)
==================================  ===============================

5. Electrical failure
=====================

All 429 pins over the limit are scan enable pins of the NoC output
stations. Placement built each station's scan enable as a chain of
BUFx24 segments of 60 to 82 loads. The ECO's first slew round listed 20
of those segments at 248 to 262 ps, against its 240 ps limit, and put one
BUFx4 ahead of all the loads of each. The second round read 21 such nets
at 310 to 388 ps and buffered them again with BUFx4, which left 70 to 88
loads on each of the nine last buffers::

    u_station2/noc_wr_addr[8]$_DFF_P_/SE     ... spine     262.2   (first round)
    u_station3/noc_wr_addr[9]$_DFF_P_/SE     ... spine     388.1   (second round)
    eco_slew_second_net_9 over=88 fanout=88 driver=eco_slew_second_9 BUFx4_ASAP7_75t_L

A slew buffer now copies the net's driver where that is a buffer
stronger than BUFx4 (commit c3e3ceb). T23's ECO stage was run again with
that mend from the same routed database, and stopped after its first ECO
route and second slew pick for lack of session time. The first round
placed the same 180 slew buffers, now 152 BUFx4, 4 BUFx6f and 24 BUFx24,
and routed them with no marker. The second pick then listed 7 nets over
280 ps, one of them a scan enable net, against 31 nets, 21 of them
scan enable nets, in T23::

    u_station2/skid_word[426]$_DFF_P_/SE    ... spine     282.3

No routed database, GDS or sign-off of the mended ECO exists, so
electrical stays failed on T23.

6. Not checked
==============

The top's lvs did not run (the 'tool:' row). The own checks on T23 are
recorded in the README. All timing, IR and power figures rest on the
typical-only SRAM views and are estimates.
