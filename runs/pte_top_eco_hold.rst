.. ============================================================================
.. pte_top_eco_hold.rst          Top hold ECO after the detailed route
.. ============================================================================

==========================================================
Top hold ECO after the detailed route (T11, T12)
==========================================================

:Stages: top-route (``route_hold.tcl``) for T11, the ECO stage with
         ``TOP_ECO=hold`` (``eco_hold_pick.tcl``, ``eco_hold_place.tcl``,
         ``detail_route.tcl``) and the final stage for T12
:Start: the tree database of run T9 (T11), and T9's routed and
        globally routed databases (T12), on the views of partition run P15
:Threads: 4, and 8 for detailed routing

1. Cause
========

Run T9 met hold at the global route (+10.1 ps SS, +10.0 ps FF) and missed
it on the extracted layout (-5.3 ps SS, -6.7 ps FF). The route stage was
run again on T9's tree database at the same thread count and gave the
same summary, so the stage repeats exactly. Its endpoint report was then
joined with the sign-off's hold slack of each endpoint. The endpoints
under 40 ps at the global route moved as below from the global route to
the extracted layout.

==========================================  ======  ======  ======  ======
Endpoint class                              Count   Median  90%     Worst
==========================================  ======  ======  ======  ======
Far write bits, SS                          322     0.0     12.2    31.3
Near write bits, SS                         250     -13.5   -10.9   -7.4
Station scan links, SS                      1,288   1.1     2.6     12.9
Far write bits, FF                          504     2.6     11.2    19.8
Station scan links, FF                      3,763   0.5     1.9     21.2
Other endpoints, FF                         2,343   0.5     2.9     6.0
==========================================  ======  ======  ======  ======

A positive figure is hold lost in ps. Every failing endpoint of T9 lies in
the two classes that move most: far write bits into stations 1 and 3,
and scan links from the occupancy pool into stations 2 and 3.

2. Run T11: a wider margin for the moving classes
=================================================

The route stage's endpoint pass took a 35 ps margin for those two classes
and kept 10 ps for the rest. It added 455 cells (434 for the wider
margin), and hold at the global route fell to -5.6 ps at SS and -4.8 ps
at FF::

    corner     setup in    hold in  setup far   hold far     WNS ps    hold ps
    SS             -0.9      -28.1       -0.9      -28.1       -0.9       -5.6
    FF            136.9      -13.2      136.9      -13.2      136.9       -4.8

The incremental route after the first 361 cells rerouted 754 nets, and
an endpoint that had more than 40 ps before the pass
(``u_station3/skid_word[448]``, behind ``u_port3/wr_data[384]`` and a
BUFx2 of the tree stage's repair) ended at -5.6 ps. A move of over 45 ps
points to a new route of its far write net; the list of rerouted nets was
not read. A far write net's hold moves with every global route that takes
it again, so no margin chosen on one route holds on the next. The change
was withdrawn, and detailed routing was not started.

Two earlier attempts of T11 ended with a segmentation fault (exit 139)
at a point that the cut-off log did not show, after the far input cells.
The third attempt, whose endpoint pass read every path end before any
other timing query, ran to its end. The route stage keeps that order. The
cause of the faults was not found.

3. Fix: an ECO on the extracted route
=====================================

The ECO stage gains a hold mode (``TOP_ECO=hold``):

* ``eco_hold_pick.tcl`` extracts the routed top and lists every endpoint
  under the 10 ps hold margin at SS or FF that has 50 ps of setup to give.
* ``eco_hold_place.tcl`` puts one hold cell ahead of each listed endpoint
  on the database that the detailed route started from (``grt_hold.odb``),
  HB3xp67 where the endpoint fails and HB2xp67 where it only lies under the
  margin. Only the nets of the new cells and their neighbours are routed
  globally again.
* ``detail_route.tcl`` routes that database again in full. Its guides are
  those of the first route everywhere but at the new cells, so the far
  write nets are routed on the same guides as before.

The ECO does not route the first routed database incrementally. A probe
read T9's routed database, rebuilt every net's guides from its wires, gave
one endpoint a cell and ran the detailed router. The router assigned
tracks to all 226,000 wires again and started a full route, so the probe
was stopped.

4. Run T12
==========

The ECO ran on T9's routed database. The extraction gave T9's final
figures, -5.3 ps at SS and -6.7 ps at FF, and listed 133 endpoints under
10 ps, all with setup to give. The incremental global route after the new
cells rerouted 309 nets with no overflow. The second detailed route ended
with no marker after 36 minutes at 8 threads (peak 15.3 GB), with
444,392 um of wire and 266,697 vias, against 444,598 um and 266,025 vias
in T9. The final stage's report on extracted parasitics read::

    corner       WNS ps       TNS ps    hold ps     hold TNS
    SS              0.0          0.0       10.6          0.0
    FF            112.8          0.0        6.2          0.0

Sign-off ran on this layout without lvs and the function group (build
folder ``signoff_t12``). Hold passes in both modes at every corner, so
the pending row for the top's hold no longer applies and was removed.
A run of drc alone then found no marker on the 199 windows that sign-off
draws of the die's 992, outside the 17 rules that stock blocks break too
(178,711 markers, not judged). It took 25 minutes with no memory trouble,
and it failed only because the pending row for the top's drc no longer
applied, so that row was removed. The last run, with ``--record``,
took every layout check, drc among them (build folder
``signoff_t12_full``)::

    SIGNOFF PARTIAL pte_top (not signed off): 20 passed; open: ir, electrical, levels

============================  ======================  ======================
Figure                        run T9                  run T12
============================  ======================  ======================
Setup WNS at SS               0.0 ps                  0.0 ps
Hold WNS at SS                -5.3 ps, 5 endpoints    +10.6 ps
Hold WNS at TT                -0.9 ps, 1 endpoint     +11.1 ps
Hold WNS at FF                -6.7 ps, 10 endpoints   +6.2 ps
Pins over the slew limit, SS  529                     536
Worst slew at SS              637.9 ps                639.3 ps
IR drop VDD / VSS             2.32% / 2.28%           2.32% / 2.28%
Design area                   77,043 um2              77,053 um2
Routing check                 PASS                    PASS
============================  ======================  ======================

The worst hold paths now run from ``u_port3/wr_data[147]`` (SS) and
``u_port3/wr_data[330]`` (TT, FF) to the matching ``noc_wr_data`` bits of
``u_station3``. The slew misses are those of T9, on the far write nets,
which the ECO does not touch.

The ECO stage was then run again through ``make top-finish`` from the
same routed database. Its database came out byte for byte equal to the
first one's, so make left the final stage as it was. The stage repeats at
its pinned thread counts.

5. Not checked
==============

Only one ECO round was run. A second round on T12 would find its own
endpoints under the margin and route once more. The ECO takes endpoints
from the functional mode alone; the shift mode's hold passes on T12 as
sign-off read it. The top's lvs ran alone on T12's GDS (build folder
``signoff_t12_lvs``), and the kernel ended the command's process at
46.6 GB after about 22 minutes, with no verdict::

    Out of memory: Killed process 10451 (python3) total-vm:48853484kB, anon-rss:46599348kB

It stays a 'tool:' row.
