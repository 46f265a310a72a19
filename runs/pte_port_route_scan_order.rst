.. ============================================================================
.. pte_port_route_scan_order.rst  Partition with clock-ordered scan chains
.. ============================================================================

=============================================
Partition with clock-ordered scan chains (P32)
=============================================

:Stages: pte_port-synth to pte_port-views (``make pte_port-back``)
:RTL commit: d39dc95 (the RTL of run P31)
:Flow commit: 34b83b2
:Threads: 4 through placement, 8 from the clock tree on

1. Cause
========

Run P31 stalled in detailed routing at about 5,500 markers. Its first
global route reported 678 congested gcells before its extra rounds, all
within 20 x 30 um of the south-west corner. After the clock tree and the
global-route repair, the cells there filled 80.9% of the 50 x 50 um corner
square, 3,109 of them hold buffers.

The clock tree stage of P31 inserted 4,893 hold buffers, 2,746 of them on
the write issuer's SI pins. The scan chains ran by location alone, so a
chain alternated between the write queue's four entries, whose gated
trees arrive up to 25 ps apart at FF. A read of one such hop, with its
hold buffer in place::

    u_write_issuer/g_queue[2].entry_address[0]$_DFF_P_/CLK    175.07
    u_write_issuer/g_queue[0].entry_address[0]$_DFF_P_/CLK    200.33
    hold10671/Y (HB4xp67_ASAP7_75t_L)                          36.49
    38.26   slack (MET)

2. Fix
======

The stitch keeps the flops of one clock net together within windows of
10 um along each half band (commit 34b83b2). On the same global placement
the chains change clock net 466 times instead of 3,547, for 29,896 um of
chain wire instead of 23,595 um.

3. Results
==========

The figures below come from the flow's reports and from reads of the
databases.

======================================  ==============  ==============
Figure                                  P31             P32
======================================  ==============  ==============
Placement setup, SS                     +8.7 ps         +8.7 ps
Hold buffers at the clock tree          4,893           2,389
of them on write issuer SI pins         2,746           581
Corner square density after repair      80.9%           75.0%
Congested gcells, first global route    678             35
Global route setup before repair, SS    -34.8 ps        -41.1 ps
Global route setup after repair, SS     -0.0 ps, 1      -20.9 ps, 33
Global route hold after repair, FF      +6.3 ps         +4.1 ps
Detailed route markers after pass 3     6,401           285
Detailed route                          stalled         0 in 7 passes
======================================  ==============  ==============

The route stage's markers per pass were 25,866, 4,986, 4,178, 285, 22, 18
and 0, in 99 minutes. Of the 285 markers after pass 3, 124 lay within the
south-west 20 x 20 um. The worst paths after repair run from
``token_size`` through the grant state's chunk arithmetic into
``picks_left``, as in P31.

The ECO stage started at -27.5 ps on 61 endpoints at SS. It resized 625
cells, added 5 buffers and 107 hold buffers, and its full reroute left 12
global overflows and routed to no marker in 8 passes (24,611 markers after
the first). The threshold swap of 34 cells took setup from -0.9 ps to
+8.6 ps. The final timing is listed below::

    corner   check      WNS ps       TNS ps  violators
    SS       setup         8.6          0.0          0
    SS       hold          7.4          0.0          0
    TT       hold         -7.7        -13.3          2
    FF       hold        -16.3        -37.7          5

4. Open
=======

Hold misses at TT and FF on five endpoints after the ECO's reroute, all
flop to flop inside one register group, the worst
``u_rx_parser/payload_data[34]`` to ``payload_data[52]`` (-16.3 ps at
FF). The ECO repaired hold on estimated parasitics before its reroute,
and the reroute shortened these paths. A hold repair on the rerouted
database has not been written as a stage. The partition's sign-off run
and the top run on this run's views were started and had not ended when
this record was written. All figures rest on the typical-only SRAM views
and are estimates.
