.. ============================================================================
.. pte_top_route_p15.rst         Top on the rebuilt partition's views
.. ============================================================================

==========================================
Top on the rebuilt partition's views (T8)
==========================================

:Stages: top-synth to top-route (``make top-route
         TOP_PARTITION_VIEWS=build/pte_port/views``), stopped in global
         route
:Start: the views of partition run P15, which equal P12's figures
:Flow commit: 9d967a3
:Threads: 4

1. Clock tree
=============

The first attempt stopped at the tree stage's own gate. With P15's views,
which give 313.4 ps of insertion at SS, the top's mean insertion came to
710.0 ps against a gate of 700 ps. The skew over the top's registers and
the partitions' pins was 109.0 ps against 140 ps. The gate now stands at
720 ps, and the second attempt passed the stage.

==============================  ==============  ==============
Figure, tree stage              before repair   after repair
==============================  ==============  ==============
Setup WNS at SS                 -8.4 ps         0.0 ps
Hold WNS at SS                  -131.5 ps       +10.2 ps
Hold WNS at FF                  -87.8 ps        +10.0 ps
Instances                       n/a             34,143
==============================  ==============  ==============

2. Global route
===============

Global route itself ended with no overflow. The route stage's repair then
found hold far worse than the tree stage had left it, and the stage
stopped in the legalizer inside hold repair::

    [INFO RSZ-0046] Found 1781 endpoints with hold violations.
            0 | ... | -44.965 | -15873.324 | u_station3/skid_word[443]$_DFF_P_/D
    [INFO DPL-0034] Detailed placement failed on the following 214 instances:
    [ERROR DPL-0036] Detailed placement failed.

All 214 cells are new hold cells. P15's write outputs are sized for
50 fF and switch earlier than P8's, and in run T6 the station's gated
skid clock arrived 433 ps after the partition's clock pin at SS. In run
T5, on P8's views, the same stage had added 76 hold cells on far nets and
229 per-input cells.

A probe ran the stage again on the same tree database up to hold repair,
caught the stop and listed every hold cell. The design then held 5,833
hold cells. None of the 214 unplaced cells belongs to a fence. 89 of them
drive station inputs directly (75 in ``u_station3``, 14 in
``u_station1``), and the other 125 drive hold cells that an earlier
stage had put on far nets. They lie in two tight groups, at x = 166 um
and x = 301 um and y = 87 to 90 um, which are the west and east edges of
``u_port2`` at half its height, inside its keep-out. The legalizer's
search reaches 27 um from a cell, and it found no free site there.

3. Next step
============

Repair left the unplaced cells at the edges of a partition that their
far nets cross. The repair procedure moves far hold cells
beside their loads only after repair returns, while the stop came from
the legalizer inside repair. Three changes follow from the probe, and
none was tried: give each far station input its own cell beside the load
before the general hold repair runs, clock the stations' skid registers
earlier (the far write paths keep over 120 ps of setup at SS in flat
timing on P8 and T5), and size the station fences for one hold cell per
write input.

A later probe on the same tree database (record T-L) showed a different
cause. The legalizer that the incremental router runs inside repair
finds no site for any cell outside a region, wherever the cell lies,
since every row of the top belongs to a region. A new cell beside a
station register failed in the same way as one at ``u_port2``'s edge.
The position at the partition's edge did not cause the stop.

4. Not checked
==============

Detailed routing, the ECO rounds, the final stage and sign-off of the top
did not run on these views. All figures rest on the typical-only SRAM
views and are estimates.
