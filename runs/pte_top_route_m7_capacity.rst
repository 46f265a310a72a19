.. ============================================================================
.. pte_top_route_m7_capacity.rst  Top global route without M7 over partitions
.. ============================================================================

==================================================
Top global route found no M7 over the partitions
==================================================

:Stage: top-route, global route (``flow/pte_top/global_route.tcl``)
:RTL commit: b5164a1 for the top, whose netlist is unchanged by the
             partition RTL edited since
:Partition views: the routed partition's own LEF and Liberty, one corner
                  a session, from a partition synthesized before e76376c
:Threads: 4

1. Symptom
==========

Global routing of the top overflowed vertically on M3 and M5 over the
near partitions ``u_port0`` and ``u_port2``, while M7, the only upright
signal layer that the partitions leave free, carried about 3% of its
capacity. The previous record stopped there. A route with no extra
rounds on that record's tree gave::

    M3              821283        383675           46.72%             0 /  6 / 168701
    M5              598567        178683           29.85%             0 /  4 / 85732
    M7              401747         12651            3.15%             0 /  2 / 3065
    Total          3539720        968720           27.37%            25 / 12 / 260536

2. Cause
========

The gcell capacities that the router writes into the database were read
back after that route. Over the centre of ``u_port0`` every M7 track of
the gcell was taken although no wire ran there, while a spine gcell kept
six of its nine tracks. The router's own resource table shows the same.
With the range ending at M7, M7 had 593,227 original resources, which
is the die without the four partitions::

    M7         Vertical       593227        401747          32.28%

OpenROAD's global router blocks its top layer over a macro wherever the
macro's obstruction reaches the layer just below it. The partition's
abstract obstructs M1 to M6, and the top's range was M2 to M7, so M7 was
blocked over all four partitions. The far write buses then had only the
obstructed M3 and M5 to cross the near partitions.

The other suspects were ruled out on the same database. Removing the M7
straps changed nothing over the partitions (M7 overflow 3,065 to 2,298),
and the layer adjustments are uniform. The top's scripts put no routing
blockage or halo over the partitions, since their keep-out cuts rows
only and the power grid's macro halo affects straps alone. The router
also halves M7 over every gcell above the M6 obstruction, because the
default V6 via is 0.054 um across M7 against its 0.064 um pitch. That
rule stays and is allowed for in the M7 adjustment.

3. Fix
======

The global router's range now ends at M8, one layer above the top's
signal layers, and M8 gets an adjustment of 1.0, so it has no capacity.
M7 then keeps its tracks over the partitions. The stage fails on any
route guide on M8. The detailed router takes its layers from the block
(``detailed_route`` no longer accepts them, DRT-0509), so the detailed
route and ECO stages set the range back to M2 to M7 before they route.
The ECO stage sets the router's range and adjustments as the route stage
does.

A trial with 15 extra rounds on the old tree left 314 overflows on M6,
all in the 8 um strips, where half of the MAC pins cross on M6. M6 and
M7 now keep back 10% of their tracks instead of 25%. The settings stand
in ``back_settings.tcl``.

Two faults that the tree stage showed were fixed in the same run. The scan enable
is held by case analysis in both modes, so repair left it unbuffered
with 5,326 loads (a slew of 187 ns in the report). Its case analysis is
now lifted for the electrical repair at placement. The lockup latch
after each partition's scan output now stands beside the next
partition's scan input. Before, the latch after ``u_port1`` sat at the
west column and its half-cycle path to ``u_port2/scan_in`` missed setup
by 84 ps at SS after repair. The fill step also lists the SLVT fillers
now, since the top's SLVT cells sit on rows of their own implant, and the
routed database is written before fill.

4. Before and after
===================

The first four rows were taken on the previous record's tree, the rest
on this run's.

====================================  ================  ================
Figure                                range to M7       range to M8
====================================  ================  ================
M7 original resources                 593,227           1,353,727
Overflow, no extra rounds             260,536           48,826
Overflow, 15 rounds, M7 at 0.10       not run           327
M7 usage after 15 rounds              5.3% (2 rounds)   11.6%
Overflow, this run                    not run           0
Overflow after repair, this run       not run           0
Setup at SS after repair              not run           +10.0 ps
Hold at SS / FF after repair          not run           +1.8 / -1.4 ps
Router violations after first pass    not run           13,977
====================================  ================  ================

Detailed routing then started on the repaired global route. Its first
pass took 26 minutes and left 13,977 violations, spread over M2 to M5
(shorts, end-of-line keep-out and spacing). The next two passes left
2,805 and 2,269 in 25 and 12 minutes, and the fourth was running when
this record was written.

All far write nets that cross a near partition stay on M7 there. Only
148 of the 626 ``u_port1`` nets cross ``u_port0`` on M7, however. The
router sends 359 down the west strip and 116 down the spine, and the
east column is alike (142 over ``u_port2``). The bus plan of the
specification has every far net over its near partition.

5. Far write buses and slew
===========================

The far write nets are unbuffered by plan, and the partition drives each
from its own output cell, at 304 to 338 ps of slew into about 50 fF. At
global route 1,644 pins broke the 320 ps slew limit at SS, 710 ps at
worst, nearly all of them station inputs on the far nets::

    u_port3/wr_data[497] (pte_port)     49.1  304.3  432.5 ^
    u_station3/skid_word[561]$_DFF_P_/D       710.5  223.9 ^

Setup on these paths keeps 675 ps. A trial gave each far net one
BUFx4 at the top of the south strip, spread over the near partition's
width in pin order, with the partition's side of each net kept from
repair. M7 over the near partitions then fell short by about 47 tracks
in each gcell row, which M7 at an adjustment of 0 and 15 rounds
removed, but 1,535 horizontal overflows remained (M2 393, M4 479 and M6
168 in the south strip, M6 279 in the outer strips and 216 along the
near partitions' south edges), where the buffered nets turn toward their
stations. That trial was not kept, and the far
nets stay as the bus plan has them. A stronger output cell on the
partition's ``wr_*`` ports, or a layout that gives the far buses rows
for repeaters, is needed to meet the limit.

6. Not checked
==============

Detailed routing left 13,977 and 2,805 markers after its first two
passes and had 2,269 left when the run ended during its fourth pass,
without writing a database, so the routed database, the timing ECO, the final GDS and
the sign-off run are not covered here. The partition has since been
routed from commit e2db345 at 0.54 um more height, so the top must be
placed again against those views. An early sign-off run on the placed database
passed lock, placement taps, sdc, constrained and exceptions.

The congestion picture of the stage shows no heat map, since the display
settings need the GUI. The far nets that leave the near partition's M7
for the strips and the spine are longer than the bus plan's 132 um, and
their delay was judged only by the stage's slack. All figures rest on
the partition's views and the typical-only SRAM models inside it, and
are estimates.
