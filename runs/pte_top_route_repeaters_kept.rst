.. ============================================================================
.. pte_top_route_repeaters_kept.rst  Far repeaters kept in place
.. ============================================================================

=============================================
Far repeaters kept in place (run T15)
=============================================

:Stages: top-finish from the floorplan, then sign-off's electrical and
         slack checks
:Start: views of partition run P20
:Flow commit: 52b8c10 to the detailed route, 8e77616's threshold swap
              after it, run in a separate work tree with its own build
              folder
:Threads: 4, the detailed router 8

1. Cause
========

Run T14 ended with 191 slew misses at SS, 172 of them at the inputs of the
far write repeaters. The hold stage had moved every repeater down beside
its station (record ``pte_top_route_p20_views.rst``), so the net from the
far partition's pin to the first repeater ran about 200 um.

2. Fix
======

The loops that move the far nets' hold cells beside their loads skip the
repeaters (commit 52b8c10). T15 is T14's flow with that change, on the
same views. Its clock-tree stage reports the same figures as T14's, line
for line, since the earlier stages and the thread count are the same.

3. Results
==========

At global route the repeaters stay where the route stage puts them::

    repeaters at y = 150 um (beside the near partition's top)    665
    repeaters at y = 90 um (level with its middle)               665

The table compares the two runs stage by stage.

===================================  ================  ================
Figure                               T14               T15
===================================  ================  ================
Slew pins at global route            11                2
Hold after the hold stage, SS / FF   +10.3 / +10.0     +10.1 / +10.0
First detailed route markers         2 (hclk)          2 (hclk)
Routed, setup / hold SS / hold FF    0.0 / +7.3 /      0.0 / -0.0 /
                                     +5.5              +3.3
Hold ECO endpoints                   75                127
Threshold swap, cells               70                32
Final setup at SS                    0.0 ps            0.0 ps
Final hold, SS / FF                  +10.2 / +9.0      +11.6 / +7.0
Slew pins at SS, sign-off            191               19
Slew pins at TT and FF, sign-off     101 and 66        2 and 0
Worst slew at SS, sign-off           499.9 ps          366.3 ps
Slew pins at repeater inputs         172               0
===================================  ================  ================

The ECO's route ended with no marker, and sign-off's electrical and slack
checks ran on T15's final database with the views it was built on::

    OPEN  electrical   9 of 13 items passed, 94 s
      fail slew/func/SS: 19 pins over; worst u_station1/_4000_/A2 0.3663 ns (at most 0.32),
        far_hold12057/A 0.3661 ns (at most 0.32)
      fail slew/func/TT: 2 pins over; worst u_station1/_4000_/A2 0.3267 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 94 s

No repeater input is over the limit any more. Of the 19 pins, 13 are
inputs of cells in the pool (``u_occupancy_pool``), whose nets were not
traced, 4 are the station inputs of two far write nets and their hold
cells, and 2 are outputs in the register router.
The flow's final clock report counts 5,227 register clock pins against
T14's 5,219, the earliest at 388.9 ps at SS against a mean of 657.4 ps.
Which eight pins those are was not read, and sign-off's clocks check was
not run on T15.

4. Not checked
==============

T15 ran in a separate work tree, and sign-off ran only its electrical and
slack checks on it. Its ir, clocks, routing, drc and the other checks, and
the own checks, were not run, so T14 stays the top's reference run. All timing, IR and power figures rest on the
typical-only SRAM views and are estimates.
