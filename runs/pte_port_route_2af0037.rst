=====================================================
Partition route, commit 2af0037
=====================================================

:Stage: pte_port-route (``flow/pte_port/route.tcl``)
:RTL commit: 2af0037 with uncommitted RTL changes (partition synthesized at 07:04)
:Start: the tree database of the clock tree run of this commit
:Threads: 4, 99 minutes to the fault, 104 minutes for the second run

1. Global route
===============

Global route passed with no overflow, with the stock 0.25 adjustment on
M2 to M6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              389515        209368           53.75%             0 /  0 /  0
    M3              556972        299075           53.70%             0 /  0 /  0
    M4              427153        160606           37.60%             0 /  0 /  0
    Total          2095397        810121           38.66%             0 /  0 /  0

Setup at SS read 145.6 ps short on the first global-route parasitics.
The worst paths ran from ``rst_n`` through the reset buffer tree into
``u_sender_context/release_quad``, where two long nets had no repeater.
Electrical repair buffered those two nets (3 buffers), and setup repair
on the worst path resized 52 cells, added 17 buffers and cloned 8 gates.
Hold repair added 95 cells.

The timing at global route is listed below.

==================  =============  ============
Figure              before repair  after repair
==================  =============  ============
Setup WNS SS        -145.6 ps      -14.7 ps
Setup TNS SS        -59597.3 ps    -513.9 ps
Setup violators SS  951            71
Hold WNS SS         19.0 ps        19.0 ps
Hold WNS FF         6.2 ps         10.0 ps
==================  =============  ============

Setup was 1.2% of the period short, within the stage's floor of
-50 ps, so detailed routing went ahead.

2. Detailed route
=================

Detailed routing converged to no violation in 81 minutes. The first
three passes took 70 of them. The markers after each pass are listed
below.

======  ==========  =======
Pass    Violations  Minutes
======  ==========  =======
0       24119       22.3
1       4119        27.0
2       3267        20.3
3       129         9.7
4       20          1.2
5 to 7  1, 1, 0     0.9
======  ==========  =======

Most markers of pass 0 were end-of-line keep-outs and shorts on M2
(8,076 and 2,185), around the pins of the dense south-west corner.

3. Fault and fix
================

The stage then stopped in fill, before it had written the routed
database::

    [ERROR DPL-0050] No fillers found for SLVTN.
    Error: route.tcl, 100 DPL-0050

The SLVT cells sit on rows of their own implant, and the filler list
named the LVT fillers only. The list now holds the SLVT fillers too,
and the routed database is written before fill, so that a fault in the
last steps costs no second detailed route. The corrected fill was run on
the tree database (214,527 fillers placed, placement legal).

4. Second run
=============

The stage ran again from the same tree database (``make pte_port-route``
into ``build/pte_port``). Global route, repair and the marker counts of
every pass were the same as above. Detailed routing took 87 minutes,
fill placed the LVT and SLVT fillers, and the router's checker and the
antenna check found nothing::

    route: 0 antenna violations after detailed route
    route: 0 router violations

The extracted timing was worse than the global-route estimate at SS.
The worst 10 paths all start at ``rst_n``, whose 310 ps input budget
leaves 763 ps for a reset net that repair_design built as a chain of
eight BUFx24 with 35 to 76 loads each::

    310.0  634.2 v input external delay
     98.1  831.5 v wire1390/Y (BUFx24_ASAP7_75t_L)
    133.6  965.1 v load_slew1389/Y (BUFx24_ASAP7_75t_L)
    132.2 1228.2 v load_slew1378/Y (BUFx24_ASAP7_75t_L)
    114.7 1389.5 v u_sender_context/load_slew1376/Y (BUFx24_ASAP7_75t_L)
    -49.8   slack (VIOLATED)

The timing of the two stages is listed below.

=======================  ================  ================
Figure                    global route      extracted route
=======================  ================  ================
Setup WNS SS              -14.7 ps          -49.8 ps
Setup TNS SS              -513.9 ps         -5461.4 ps
Setup violators SS        71                341
Hold WNS SS               19.0 ps           15.4 ps
Setup WNS FF              189.3 ps          123.9 ps
Hold WNS FF               10.0 ps           7.6 ps
Register skew SS / FF     41.5 / 25.7 ps    42.9 / 30.8 ps
Router violations         none run          0
=======================  ================  ================

5. Not checked
==============

The reset net needs a balanced buffer tree, or a register stage per
unit in the RTL, and neither was tried. No flat timing with the top ran.
SRAM timing rests on the typical-only fakeram and fakeregfile views, so
the SRAM path figures are estimates.
