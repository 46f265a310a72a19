.. ============================================================================
.. pte_top_route_hold.rst        Top hold repair on the global route
.. ============================================================================

===========================================
Top hold repair on the global route (T9)
===========================================

:Stages: top-route (``global_route.tcl``, ``route_hold.tcl``,
         ``detail_route.tcl``), then the final stage with the ECO stage
         off (``TOP_ECO=none``)
:Start: the tree database of run T8, on the views of partition run P15
:Flow commit: dc65ecc
:Threads: 4, and 8 for detailed routing

1. Cause
========

Run T8 stopped in the route stage's hold repair with DPL-0036 on 214 new
hold cells. A probe on the same tree database placed two new cells with
no region, one beside a station register and one at ``u_port2``'s edge,
and one cell inside the south-east region. The legalizer placed the
grouped cell and failed on both others::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  probe_b
    [INFO DPL-0035]  probe_a

Every row of the top lies in a region, so a cell without one has no site.
The incremental router legalizes each cell that repair adds as soon as
repair reads timing again, before the flow can give the cell a region.

A second probe compared the tree stage's estimate with the global route
on the worst far write bit, ``u_port3/wr_data[379]`` to
``u_station3/skid_word[443]``. The net runs on M7, which the tree stage's
estimate does not model, so the tree stage had repaired hold against a
slower wire.

===============================  ==============  ==============
Figure at SS                     tree estimate   global route
===============================  ==============  ==============
Wire delay to the register       61.6 ps         24.5 ps
Slew at the register's D pin     219.7 ps        113.9 ps
Hold slack                       +10.6 ps        -45.0 ps
===============================  ==============  ==============

2. Fixes
========

* Regions are lifted while repair runs inside the incremental route, and
  made again with their members before the next legalization
  (``regions.tcl``).
* Hold repair on the global route is a stage of its own
  (``route_hold.tcl``). It routes the design again, gives every station
  register that a far write net reaches directly an HB4xp67 beside it,
  repairs the rest with the far nets closed, and then puts a cell ahead of
  each endpoint that repair leaves. Detailed routing starts only when this
  stage meets the route gate.

With regions lifted, the first global-route stage ran to its end. Repair
inside the incremental route reroutes the design after each new cell and
took 55 minutes, and it left hold at -34.3 ps at SS on far bits that had
no cell. A second global route of the same placement moved such a bit's
hold by up to 40 ps, so the new stage gives the cell to every direct far
input whatever its slack. Repair after the database edits refused to
start (EST-0104) until a placement estimate had cleared the estimator's
invalid nets.

==================================  =========  =========  =========
Route stage, hold at SS / FF        first      second     third
==================================  =========  =========  =========
Far inputs given an HB4xp67         48         242        242
Worst hold after these, SS          -28.1 ps   -28.1 ps   -28.1 ps
Hold cells added by repair          252        258        258
Endpoint cells after repair         none       none       10
Hold at SS                          -22.4 ps   -18.0 ps   +10.1 ps
Hold at FF                          -8.5 ps    -7.2 ps    +10.0 ps
Setup at SS                         -0.9 ps    -0.9 ps    -0.9 ps
==================================  =========  =========  =========

The first two attempts left the station's bypass path to
``noc_wr_data`` and the far nets' earlier hold cells short (RSZ-0064).
The third met the gate with no overflow and 37,422 instances.

3. Result
=========

Detailed routing ended with no marker after 33 minutes at 8 threads
(peak 15.7 GB), with 444,598 um of wire and 266,025 vias. The final
stage's report on extracted parasitics read::

    corner       WNS ps       TNS ps    hold ps     hold TNS
    SS              0.0          0.0       -5.3        -10.1
    FF            111.6          0.0       -6.7        -25.5

Sign-off ran on this layout without drc, lvs and the checks of the
function group, which read only the RTL (build folder ``signoff_t9``).
It passed 18 checks, routing among them. Setup is met in both modes at
every corner, so the pending row for the top's setup no longer applies
and was removed. A second run of the same checks with ``--record``
(build folder ``signoff_t9_record``) wrote the top's 13 figures to
``runs/signoff.csv`` and ended as below, with every miss on the pending
list::

    SIGNOFF PARTIAL pte_top (not signed off): 18 passed; open: ir, slack, electrical, levels

============================  ======================  ======================
Figure                        run T5 (P8 views)       run T9 (P15 views)
============================  ======================  ======================
Setup WNS at SS               -9.6 ps, 12 endpoints   0.0 ps
Hold WNS at SS                -9.6 ps, 3 endpoints    -5.3 ps, 5 endpoints
Hold WNS at TT                -2.8 ps, 7 endpoints    -0.9 ps, 1 endpoint
Hold WNS at FF                -3.1 ps, 9 endpoints    -6.7 ps, 10 endpoints
Pins over the slew limit, SS  1,123                   529
Worst slew at SS              671.2 ps                637.9 ps
IR drop VDD / VSS             2.25% / 2.22%           2.32% / 2.28%
Routing check                 PASS                    PASS
============================  ======================  ======================

The worst hold path at SS runs from ``u_port3/wr_data[234]`` through the
station's bypass gate to ``u_station3/noc_wr_data[234]``, and the worst
at FF from ``u_occupancy_pool/credit_beats[2]`` to the scan input of
``u_station2/noc_wr_addr[38]``. The slew misses lie on the far write nets
ahead of the new hold cells and bypass gates, where the detailed router
sent the nets down a strip or the spine.

The own checks ran on the final netlists and parasitics of runs P15 and
T9 (build folder ``checks_t9``). Scan shift passed all 8 chains at both
levels, the layout match passed its 9 comparisons, and the four-state
check passed. The floor targets failed on the summed IR of VDD alone::

    FAIL ir_VDD         partition 0.71% (per rail) + top 2.32% (per rail) = 3.03% (at most 3%)
    PASS ir_VSS         partition 0.51% (per rail) + top 2.28% (per rail) = 2.79% (at most 3%)

Idle power failed at 43.3% of full load (43.43 mW against 100.31 mW of
standard-cell power at TT), against 15%. Flat timing failed in both
modes::

    flat_timing: FAIL func SS all setup -17.1 ps at u_occupancy_pool/pool_free[8]$_SDFF_PP0_/D
    flat_timing: FAIL func SS all hold -9.7 ps at u_station2/noc_wr_valid$_SDFFE_PN0P_/D
    flat_timing: FAIL func FF all hold -6.7 ps at u_station2/noc_wr_addr[38]$_DFF_P_/SI
    flat_timing: FAIL shift SS all hold -47.6 ps at u_reset_control/u_core_sync/first_stage$_DFF_PN0_/RESETN

Sign-off's lvs ran again on its own on this GDS with the same version
1.6d (build folder ``signoff_t9_lvs``). Its process reached 45.6 GB of
resident memory after about 21 minutes, and the kernel ended it before it
printed a verdict::

    Out of memory: Killed process 12553 (python3) total-vm:49201964kB, anon-rss:45633080kB

The item stays a 'tool:' row, and the own layout match stands in.

4. ECO round
============

One functional ECO round ran on the routed database (``TOP_ECO=func``).
Hold repair on the extracted parasitics added 20 hold buffers for 133
endpoints, moved 1,610 hold cells on far nets beside their loads, and
gave 311 far inputs a cell of their own. The round then routed 33,782
nets again in full, with no router marker. Hold came out worse, since the
new route moved the far write nets::

    round    corner     WNS ps       TNS ps    hold ps     hold TNS
    before   SS            0.0          0.0       -5.3        -10.1
    before   FF          111.6          0.0       -6.7        -25.5
    after    SS            0.0          0.0      -21.8       -132.4
    after    FF          105.7          0.0       -9.1        -60.3

The ECO stage is now off by default, and run T9's layout without it
stands as the top's result.

5. Wider margin in the stations (T10)
=====================================

Run T10 tried to absorb the shift from global to detailed route by
giving every station endpoint within 30 ps of hold a cell of its own, in
place of the route stage's 10 ps. Over the whole top that margin reached
6,283 endpoints, and in the stations alone 5,964 in the first pass and
112 in the second. Hold at global route came out worse, and the gate
stopped the run before detailed routing::

    route_hold: setup -0.9319212105941298 ps and hold -18.78663898626229 ps against the gate of -30 and -10 ps; detailed routing is not started

The 6,076 new cells took the top to 43,488 instances. Why hold fell was
not read. The legalizer may have moved neighbouring cells and clock
buffers in the crowded station regions, which was not checked. The
change was withdrawn, and the flow stands as in run T9.

6. Not checked
==============

The first global-route stage of this run came from ``global_route.tcl``
as it stood before its hold gate moved to the new stage. The database it
wrote is the same, since the gate came after the database was written.
The ECO round's layout was not signed off. Sign-off's drc did not run on
run T9's layout. All figures rest on the typical-only SRAM views and are
estimates.
