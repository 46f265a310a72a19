.. ============================================================================
.. pte_port_hold_eco.rst         Partition hold ECO on the routed database
.. ============================================================================

==========================================================
Partition hold ECO on the routed database (P33, P34, P35)
==========================================================

:Stages: pte_port-hold-eco to pte_port-views, from P32's threshold swap
:RTL commit: d39dc95 (the RTL of runs P31 and P32)
:Flow commits: 397a46a (P33), 2d34e54 (P34), a221562 (P35)
:Threads: 8

1. Cause
========

Run P32 met setup but missed hold on five endpoints after its timing ECO,
whose full reroute shortened short flop-to-flop paths in the RX parser and
the write issuer. The worst was a scan hop whose capture flop sits on a
slow clock leaf::

    u_rx_parser/payload_data[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   209.3
    clkbuf_leaf_64_u_rx_parser/stage_clk/Y (BUFx8_ASAP7_75t_L)      59.0
    -16.3   slack (VIOLATED)

The ECO repaired hold before its reroute, on the parasitics of the first
route, so nothing repaired what the reroute changed.

2. Fix
======

A hold ECO stage now runs between the threshold swap and the final
database (commit 397a46a). It reads the extracted parasitics of the
rerouted database, repairs hold with an 8 ps margin at SS and FF,
legalizes only the new cells, clears the wires of their nets and routes
those nets again. A DRT-1231 stop would clear the named pins' nets and
retry, up to four attempts. The margin covers hold inside the partition
reading up to 6 ps worse in flat timing than alone.

3. Results of P33
=================

The stage found 17 endpoints under the margin, added 17 HB4xp67 cells and
routed 34 nets. The detailed route needed no retry and ended with no
marker after 428, 238 and 228 markers in its first three passes, in about
50 minutes, at up to 21 GB. The final report reads::

    corner   check      WNS ps       TNS ps  violators
    SS       setup         8.8          0.0          0
    SS       hold         23.1          0.0          0
    TT       hold         14.9          0.0          0
    FF       hold          7.6          0.0          0

======================================  ==============  ==============
Figure                                  P32             P33
======================================  ==============  ==============
Setup, SS                               +8.6 ps         +8.8 ps
Hold, SS                                +7.4 ps         +23.1 ps
Hold, TT                                -7.7 ps, 2      +14.9 ps
Hold, FF                                -16.3 ps, 5     +7.6 ps
Router markers                          0               0
Design area                             10,702 um2      10,703 um2
======================================  ==============  ==============

The LEF view is unchanged. The Liberty views differ by up to 3.8 ps
(SS), 3.0 ps (TT) and 2.5 ps (FF) on some arcs, since the final
extraction of the new wiring moves the boundary paths a little.

4. Sign-off of P33
==================

The whole sign-off run ended SIGNOFF FAIL with 26 checks passed, among
them slack, electrical, drc, lvs, equiv, gatesim, mutants and ir. Two
failed::

    fail slew/func/TT: 82.615 ps (at most 60),
         u_write_issuer/g_queue[1].entry_data[16]$_DFF_P_/CLK; 6 of 9471 pins over
    fail timed_endpoints: 49581, recorded as 40092 (within 802)

The record check failed on figures that moved with the RTL and layout
since run P20 (timed endpoints, exceptions, wire length); they are
recorded again with the next whole run.

The six pins over the clock slew limit are loads of one leaf net of the
write queue, routed 99 um for a 16 um span. A read of every clock net
of the final database against its pins' span plus 5 um found five nets
over 3 times, all in the south-west corner, while the first detailed
route of P32 had kept every clock net under 1.9 times:

==============================================  =========  =========  ======
Clock net                                       Length um  Span um    Ratio
==============================================  =========  =========  ======
``clknet_leaf_68_u_write_issuer/g_queue[0]...``  95.5       10.9       6.00
``clknet_leaf_70_u_write_issuer/g_queue[1]...``  99.3       15.8       4.78
``clknet_leaf_64_u_write_issuer/early_clk``      77.8       15.1       3.87
``clknet_3_0_0_u_rx_parser/stage_clk``           110.0      27.0       3.44
``clknet_leaf_69_u_write_issuer/g_queue[1]...``  49.1       10.5       3.17
==============================================  =========  =========  ======

The timing ECO's full reroute made the detours. In P32's first route the
worst of these nets ran 2.1 um on M4 beside its pins; after the reroute it
runs up M3 to 30 um above them and back.

5. Second attempt, P34
======================

The stage lists clock nets over 2.5 times their span plus 5 um with
``clock_detours.py`` and clears their wires with the hold cells' nets
(commit 2d34e54). The repair was the same 17 cells, and the route of 39
nets ended with no marker. The five clock nets came out as long as
before (100.6, 99.5, 78.8, 110.0 and 51.6 um), since the incremental
global route gave them the same detour: 162 guides for the worst net,
reaching 36 um above its pins, against 35 guides within 2 um in P32's
first route. Final timing is that of P33 (setup +8.8 ps at SS, hold
+7.5 ps at FF).

A further trial lowered the reserve of the stage's incremental global
route from 0.25 to 0.05 of every layer. The guides of the three nets
that were read were unchanged (162, 127 and 114 guides), so the run was
stopped after the global route and not kept. A stronger leaf driver reads
at most 5 ps lower on these nets in sta (BUFx24 for BUFx8), since the
wire's resistance sets the slew.

6. Guides of the first route, P35
================================

The first route had placed these nets well, so the stage now gives them
the guides of the route stage's database (``clock_guides.py``, commit
a221562), after checking that none of their pins has moved, and the
incremental detailed route follows those guides. The five nets took 35,
43, 39, 58 and 37 guides. The route of 39 nets reached no marker after
502, 287 and 8 markers in its first passes. No clock net is over 2.5
times its span after the route, and the leaf pin that read 82.6 ps in
P33's sign-off reads 15.4 ps at TT in sta. Final timing is unchanged
(setup +8.8 ps at SS, hold +7.6 ps at FF).

======================================  ==============  ==============
Figure                                  P33             P35
======================================  ==============  ==============
Clock nets over 2.5 times their span    5               0
Worst such net                          110.0 um        within ratio
``g_queue[1].entry_data[16]`` CLK, TT   82.6 ps         15.4 ps
Setup, SS                               +8.8 ps         +8.8 ps
Hold, FF                                +7.6 ps         +7.6 ps
======================================  ==============  ==============

7. Open
=======

The timing ECO's reroute still detours these nets, and the hold ECO
stage mends them afterwards. Keeping the clock nets' wires through the
timing ECO would mend the cause. The figures rest on the flow's own
extraction and the typical-only SRAM views, and are estimates. The flow
times hold with ``scan_en`` free in the functional SDC, not in sign-off's
shift mode, which the sign-off run judges.
