=====================================================
Partition to GDS, commit e2db345
=====================================================

:Stages: pte_port-synth to pte_port-views (``make pte_port-back``)
:RTL commit: e2db345 (TOKEN_SIZE fix of design review I9)
:Threads: 4 through placement, 8 from the clock tree on
:Sign-off: ``signoff run signoff/pte_port.toml --record``

1. Changes since the last routed partition
==========================================

The last routed partition (record ``pte_port_route_2af0037.rst``) was
built from RTL older than commit e76376c. Its whole sign-off run failed
on five checks, two of them in the layout::

    FAIL  slack   setup/func/SS: -0.039004 ns (at least 0), rst_n to
                  u_sender_context/epoch_flat[132]$_SDFF_PN0_/D; 234 of 19070 endpoints miss
    FAIL  ir      drop/VSS: 1.0044 % (at most 1), 7.03 mV at u_grant_state/u_word1/u_macro
                  drop/VDD: 1.0149 % (at most 1), 7.1 mV at u_grant_state/u_word0/u_macro

The reset paths crossed a chain of ten BUFx24 that slew repair had
strung across the partition (813 ps from the input buffer to the last
load). The placement stage now takes the chain out and builds a tree of
BUFx12f by location, 2,130 loads in 90 groups and those in 4 groups.
The worst reset path at placement went from +306 ps to +481 ps of slack.

The drop lay at the register files. Their supply rails run east-west on
M4 across 8.4 um, and the core's M5 straps at 5.4 um crossed each file
only once or twice. Each SRAM now gets M5 straps of its own at 1.08 um,
tied to the M6 straps. pdngen finds no room for a via where a strap
meets the end of a rail at two macro edges (110 warnings PDN-0110), and
those straps connect through the others.

2. Global route
===============

The first global route had no overflow after 8 extra rounds. Repair
then added 10 buffers, resized 30 cells and added 103 hold buffers.
Incremental rerouting after repair stopped on congestion::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A full second route from the start did not converge in 50 rounds
either. Every overflowed gcell (89 of them, overflow 383) lies within
13 x 17 um of the south-west corner. The corner holds the first MAC RX
pins of the west edge and the first write pins of the south edge (192
pins), their port buffers, and 368 hold buffers, at 90% cell density.
The hold buffers come from the gated RX register, whose clock arrives
about 27 ps after the reference pin of the inputs' budget, so each RX
input bit takes two or three HB4xp67 cells (design review I13).

Giving the corner's gcells every track (a region adjustment of 0) made
the first route overflow by 855 and was dropped. The stage now ends the
incremental route with ``-allow_congestion``, reports what is left, and
hands it to the detailed router. Legalization after repair also
searches 81 um, since a run on the older netlist left one wire buffer
over the SRAM block with no site within the default 27 um (DPL-0036).

The timing at global route is listed below.

==================  =============  ============
Figure              before repair  after repair
==================  =============  ============
Setup WNS SS        -53.0 ps       -2.5 ps
Setup TNS SS        -4044.1 ps     -8.2 ps
Setup violators SS  210            5
Hold WNS SS         0.3 ps         25.0 ps
Hold WNS FF         2.5 ps         9.2 ps
==================  =============  ============

3. Detailed route
=================

Detailed routing converged to no violation in 83 minutes and 22 passes.
The last 50 markers, all in the south-west corner, took 12 passes::

    [INFO DRT-0199]   Number of violations = 24222.
    [INFO DRT-0199]   Number of violations = 622.
    [INFO DRT-0199]   Number of violations = 59.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 antenna violations after detailed route
    route: 0 router violations
