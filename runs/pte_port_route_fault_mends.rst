.. ============================================================================
.. pte_port_route_fault_mends.rst   Partition on the mended RTL, first run
.. ============================================================================

================================================
Partition on the mended RTL, first run (P31)
================================================

:Stages: pte_port-synth to the detailed route (``make pte_port-back``)
:RTL commits: d0fdff3 (first start), d39dc95
:Flow commit: 65db8da
:Threads: 4 through placement, 8 from the clock tree on

1. Cause
========

Commit d0fdff3 mends four faults of the RTL. Three of them are in the
partition. The sender context now applies a halt judged in the previous
cycle ahead of that cycle's command, and it exports the state and the
epoch steps that the halt and the command of each cycle leave. The grant
state judges header checks, frame-start faults and NoC drops against them,
and it closes its frame on the beat's eop rather than on the count. The
same run takes the constraint change of commit 65db8da, which times the
hold of ``scan_en`` in the flow and leaves only its setup to the shift
mode. The layout of RTL 8065775 (run P20) no longer matches the RTL, so
the partition is built again from synthesis.

2. First start
==============

The first placement put the new compare on the worst path, from
``command_apply`` through the step count, an 8-bit add of the step count
to the epoch, the compare with the frame's EPOCH and the error decode::

    Startpoint: u_port_regs/command_apply$_SDFF_PN0_
    Endpoint: u_grant_state/error_halt[13]$_SDFF_PN0_
      945.3 ^ u_grant_state/_19382_/Y (AND5x1_ASAP7_75t_L)
     1103.9 ^ u_grant_state/error_halt[13]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
        4.5   slack (MET)

Commit d39dc95 takes the distance between the frame's EPOCH and the
registered epoch from flops and compares it with the step count, so the
late count meets only its last two bits. The run was stopped at the clock
tree and started again from synthesis.

3. Results
==========

The figures below are the flow's own reports at SS, with hold at FF where
marked.

============================  ==============  ==============
Figure                        First start     P31
============================  ==============  ==============
Cells at synthesis            58,029          57,800
Cells after placement         57,817          57,526
Placement, setup              +4.5 ps         +8.7 ps
Placement, worst path         error_halt      eligible_flop
Clock tree, setup             stopped         +1.9 ps
Clock tree, hold at FF        stopped         +9.9 ps
Global route, setup           stopped         -34.8 ps, 102
Global route after repair     stopped         -0.0 ps, 1
Global route, hold at FF      stopped         +6.3 ps
Global route overflow         stopped         0
============================  ==============  ==============

The paths that global route showed short before repair are the ones of
earlier runs: ``pick_held_sender`` into the grant-state words beside the
SRAM read (-34.8 ps) and ``record_head`` into the outstanding counts
(-29.3 ps). The repair left one endpoint at -0.0 ps,
``token_size[3]`` to ``g_sender[11].picks_left[1]``. The clock tree stage
inserted 4,893 hold buffers, almost all on scan chain paths (3,519 drive
an SI pin), as in earlier runs.

A timing session on the repaired global route with the partition's shift
constraints, which now leave ``scan_en`` free, gave the scan enable's paths
below. Their hold is met by the flow's functional hold repair, since both
modes give ``scan_en`` the same hold budget::

    PROBE scan_en SS max 4790.475098 u_write_issuer/early_data[245]$_DFF_P_/SE
    PROBE scan_en SS min 58.077988 u_write_issuer/wr_addr[39]$_DFF_P_/SE
    PROBE scan_en FF min 18.353472 u_write_issuer/wr_addr[39]$_DFF_P_/SE

The detailed route converges more slowly than P18's eight passes. Its
marker counts after each pass are listed below.

=====  ========  =======
Pass   Markers   Minutes
=====  ========  =======
0      33,479    31
1      12,046    37
2      10,526    26
3      6,401     25
4      5,966     18
5      5,599     17
6      5,489     22
7      5,463     22
=====  ========  =======

From pass 4 on the count stalls, as the routes of runs P10 and P15's first
attempt did at about 3,000 markers (records P-I and P-K), while the clean
route of record P-F had 129 markers after its fourth pass and P18's route
ended after eight. The flow is that of run P20 but for the ``scan_en`` setup exception,
which moves no cell before the clock tree, and the scan enable's hold
needed no buffer. The RTL adds the judged state and step buses (256 bits
from the sender contexts into three new 64-way selects of the grant
state), about 370 cells at synthesis. The markers' places were not read.
The run was stopped in its ninth pass, since the count no longer fell.

To compare, the RTL of commit 664e93b (that of P20) was placed again with
P20's flow, and both placed databases were given a global route of their
own with the route stage's layers and adjustment, before any clock tree.
The figures below come from those sessions and the placement reports.

===============================  ==============  ==============
Figure                           RTL 664e93b     RTL d39dc95
===============================  ==============  ==============
Cells at synthesis               57,435          57,800
Cells after placement            57,005          57,526
Cells of the grant state         10,743          11,305
Placement, setup                 +53.7 ps        +8.7 ps
Global route wire length         563,581 um      577,805 um
Global route use, all layers     36.96%          37.86%
Global route use, M4             36.10%          36.90%
Global route use, M6             17.05%          20.07%
===============================  ==============  ==============

The new RTL leaves placement with 45 ps less setup slack, so timing-driven
placement and repair work harder on it, and its grant state grows by 562
cells. The new paths run from ``command_apply``, which fans out to all 64
sender contexts, through their judged state and steps and the grant
state's new selects into ``error_halt``. A change that takes the judged
state and steps off these buses was then tried and not kept. It computed
the judged state and steps in the grant state for the three selected
senders, from the state select that it already has, its own ``error_halt``
and the two mask bits of each selected sender. It did not move the
figures, so the buses are not shown to be the cause.

==============================  ==============
Figure                          Trial
==============================  ==============
Cells at synthesis              57,717
Cells after placement           57,293
Cells of the grant state        11,535
Placement, setup                +6.4 ps
Global route wire length        574,667 um
Global route use, all layers    37.63%
Global route use, M6            20.99%
==============================  ==============

Its worst placement path runs from ``token_size`` through the grant
state's chunk arithmetic into ``picks_left``, and P31's from
``token_size`` into ``eligible_flop``. The old RTL's placement left every
path at +53.7 ps or more. The placement slack of
this path class moves by tens of picoseconds between netlists, so it does
not single out the new logic either. The route stage now reports its
markers every third pass instead of every tenth, so that the next run
shows where a stalled route's markers lie.

4. Top trial on this run's tree
===============================

The top was taken through its clock tree against views of this run's
tree-stage database, to see the shift mode with ``scan_en`` timed. Its
clock tree stage stops on its insertion target, because the tree-stage
view gives 365.4 ps of partition insertion at SS against 295.7 ps from
P20's final views. The shift hold session was then run on the kept tree.
With ``scan_en`` free, the shift mode also times the functional paths,
and the register crossing's core-side words, captured by ``clk`` from
``hclk`` registers, missed hold by up to 652.8 ps at SS, since the top's
``clk`` tree is balanced to the partitions and ``hclk``'s is not::

    u_register_crossing/core_request_wdata[9]$_DFFE_PP_/D   -652.82 (VIOLATED)

The session repaired 146 endpoints with 670 hold buffers, to +10.0 ps at
SS and FF. The functional constraints bound these paths by a 1176 ps
maximum delay, which the added delay leaves met by reasoning. It was not
timed on this trial.

5. Not run
==========

The ECO, the threshold swap, the final stage, the views, the partition's
sign-off, the top run on its views and the own checks were not reached.
