.. ============================================================================
.. pte_port_eco_changed_nets.rst  Partition ECOs on changed nets only
.. ============================================================================

=============================================
Partition ECOs on changed nets only (P38)
=============================================

:Stages: pte_port-synth onwards (``make pte_port-back``)
:RTL commit: 0f5efc7
:Flow commit: d0b39be, with the route lookup of the next commit
:Threads: 4 through placement, 8 from the clock tree on

1. Cause
========

Run P37 reached a clean detailed route of the current RTL, but its build
folder was lost with the machine before the timing ECO's reroute ended.
That reroute routed the whole repaired placement again from a fresh global
route and took as long as the first detailed route, about 100 minutes.
P38 builds the partition again from synthesis, and the timing ECO now
routes only the nets of the cells that it adds, resizes or moves, through
the detailed route of changed nets that the hold ECO already used. The
threshold swap repeats its rounds until the worst setup path meets its
5 ps margin.

2. Same result as P37 through detailed route
============================================

P38 ran at the same thread counts as P37 and repeated its figures exactly
up to the routed database::

    5_cts SS setup WNS 1.4 ps TNS 0.0 ps violators 0
    5_cts FF hold WNS 9.0 ps TNS 0.0 ps violators 0
    6_2_grt_repair SS setup WNS -15.4 ps TNS -504.5 ps violators 58
    [INFO DRT-0199]   Number of violations = 25071.
    6_3_route SS setup WNS -39.7 ps TNS -986.5 ps violators 86
    6_3_route FF hold WNS 2.7 ps TNS 0.0 ps violators 0

The ECO found the same starting point and changed the same 738 cells,
whose 1,481 nets lost their wires.

3. Pin access stops
===================

The first route of the changed nets stopped with DRT-1231 on the scan
enable pin of an untouched flop beside a moved cell::

    [ERROR DRT-1231] Pin u_sender_context/g_sender\[47\].picks_left\[1\]$_SDFF_PN0_/SE
    does not have access point

The retry failed at once, because the script looked the instance up with
the backslashes of its escaped name removed, and the database keeps them.
The lookup now tries the name as the router prints it first. The second
attempt stopped again, in its third pass, on the scan input of another
flop. Each stop cost 20 to 40 minutes of routing, since the router's
first passes cover the whole partition however few nets are open. The
hold ECO therefore also clears the nets of every cell within 0.25 um of a
changed cell, in its row or the rows next to it.

The third attempt, with both nets cleared, routed the 1,777 open nets
with no marker in eight passes and 53 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 2774.
    [INFO DRT-0199]   Number of violations = 487.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.

The second and third attempts were run by hand with the make recipe's
commands after the lookup was mended. The stage's stamp was then written
after its database, so make took the database for stale, ran the stage
again and removed it. The ECO ran again by hand from the routed database,
with the two pins listed from the start, and repeated the same figures
(2,774 markers after the first pass, none after the eighth, setup
-12.4 ps on 55 endpoints).

4. Threshold swap
=================

Two rounds of the swap took 206 logic cells on paths within 5 ps of setup
to their SLVT twins, and no clock leaf buffer::

    vt_swap: round 1 swapped 187 cells, setup WNS 4.2 ps
    vt_swap: round 2 swapped 19 cells, setup WNS 5.1 ps

Setup at SS went from -12.4 ps to +5.1 ps with no violator, and hold at
FF stayed at +7.5 ps.

5. Hold ECO
===========

With the margin of 8 ps at FF, one endpoint needed a hold cell. Six
neighbouring cells lost their nets' wires with it, 13 nets in all::

    endpoints under margin                1
    neighbour cells                       6
    cells added or changed                1
    nets to reroute                      13

The router's passes left 124, 65, 7, 7 and then no marker, in about an
hour, with no DRT-1231 stop in this one attempt. One clean attempt does
not show that the neighbour clearing prevents such stops, and the
markers of so small a change were not traced to their cause. Setup
stayed at +5.1 ps at SS and hold at FF rose to +8.3 ps::

    SS       setup         5.1          0.0          0
    FF       hold          8.3          0.0          0

6. Results
==========

The figures below are the flow's own reports at SS, with hold at FF.

==================================  ==============  ==============
Figure                              P37             P38
==================================  ==============  ==============
Route, setup                        -39.7 ps, 86    -39.7 ps, 86
Route, hold at FF                   +2.7 ps         +2.7 ps
Cells changed by the timing ECO     738             738
ECO route                           whole           changed nets
                                    partition       (1,777)
ECO route passes, time              not ended       8, 53 minutes
ECO route markers                   not ended       0
Setup after the ECO route           not ended       -12.4 ps, 55
Hold at FF after the ECO route      not ended       +7.5 ps
Threshold swap, cells and rounds    not ended       206, 2
Setup after the swap                not ended       +5.1 ps, 0
Hold at FF after the swap           not ended       +7.5 ps
Hold ECO cells, markers             not ended       1, 0
Setup, hold after the hold ECO      not ended       +5.1 ps, +8.3 ps
==================================  ==============  ==============

The route leaves the write outputs 7 to 24 ps over the 320 ps slew limit
of the functional constraints, with their 50 fF load. The ECO's
repair_design sizes those drivers, so the stage stays in the flow.

7. Not run
==========

The final
stage, the views, the partition's sign-off, the top on these views and
the own checks had not ended when this record was written. All figures
rest on the typical-only SRAM views and are estimates.
