.. ============================================================================
.. pte_port_route_same_halt.rst  Partition on the fifth fault mend
.. ============================================================================

=================================================
Partition on the fifth fault mend (P36, P37)
=================================================

:Stages: pte_port-synth onwards (``make pte_port-back``)
:RTL commits: 87c662d (P36), 0f5efc7 (P37)
:Flow commit: 278e9a5
:Threads: 4 through placement, 8 from the clock tree on

1. Cause
========

Commit 87c662d judges a malformed data header at a sop after the halt that
the same cycle calls for its own sender, for the fault of the open frame
that the sop ends or for a NoC drop. The layout of RTL d39dc95 (runs P32
to P35) no longer matches the RTL, so the partition is built again from
synthesis. The build folder of this machine started empty.

2. First placement
==================

Run P36's placement missed setup by 162.7 ps at SS. The same-cycle halt
depends on the NoC drop's record and on the held header's check, and the
mend fed it into the adder of the start fault's expected epoch distance,
whose verdict reached every bit of ``error_halt``::

    Startpoint: u_grant_state/record_stale[0]$_DFF_P_
    Endpoint: u_grant_state/error_halt[3]$_SDFF_PN0_
      432.2 v u_grant_state/_17619_/Y (MAJx2_ASAP7_75t_L)
     1275.3 ^ u_grant_state/error_halt[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
     -162.7   slack (VIOLATED)

Commit 0f5efc7 forms both verdicts of a start fault (alone, and after one
more step of its sender) from early inputs and lets the same-cycle halt
select between them. ``error_halt`` takes the start fault's bit from the
verdict without that halt, because where the two verdicts differ the halt
already sets the same sender's bit. A Yosys equivalence run of the grant
state against that of commit 87c662d proved all 11,280 equivalence cells,
and the same run on a copy with a wrong error count left two of them
unproven. P36 was stopped after placement, and P37 started again from
synthesis.

3. Results
==========

The figures below are the flow's own reports at SS, with hold at FF where
marked.

==================================  ==============  ==============
Figure                              P36             P37
==================================  ==============  ==============
Area after placement                10,132 um2      10,073 um2
Placement, setup                    -162.7 ps       +13.0 ps
Placement, TNS                      -10,300.5 ps    0
Placement, worst path               error_halt      refresh_chunks
Clock tree, setup                   stopped         +1.4 ps
Clock tree, hold at FF              stopped         +9.0 ps
Hold buffers at the clock tree      stopped         2,461
Global route setup before repair    stopped         -50.3 ps, 107
Global route setup after repair     stopped         -15.4 ps, 58
Global route overflow               stopped         0
Detailed route markers by pass      stopped         25,071, 4,147,
                                                    3,415, 120, 2,
                                                    1, 0
Detailed route time                 stopped         104 minutes
Route, setup                        stopped         -39.7 ps, 86
Route, hold at FF                   stopped         +2.7 ps
==================================  ==============  ==============

The paths that the route leaves short are those of earlier runs. The worst
runs from ``u_announce_queue/pending_sender[1]`` into the grant state's
word write data (-39.7 ps), and the next class from
``u_port_regs/command_apply`` into ``error_halt`` (-19.5 ps). P32 started
its timing ECO at -27.5 ps on 61 endpoints and ended at +8.6 ps after the
threshold swap.

4. Not run
==========

The timing ECO's reroute, the threshold swap, the hold ECO, the final
stage, the views, the partition's sign-off, the top run on its views and
the own checks had not ended when this record was written. All figures
rest on the typical-only SRAM views and are estimates.
