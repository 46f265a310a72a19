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

4. ECO stage
============

The ECO stage rebuilds the global routes of the routed database before
its repair. Setup repair then stopped on one net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_grant_state/_20342_/Y'
    and net 'u_grant_state/_04640_' at grid (78375, 48735): found route to 1 pins, expected 8

Repair by resizing and pin swaps alone stopped on the same net. The
flow now hands the routed database to the final stage unchanged unless
``PORT_ECO=repair`` is given, and the ECO is open.

5. Final timing and clock tree
==============================

The final stage extracted each corner and timed the routed database
without an ECO. Setup at SS misses by 12.3 ps on 16 endpoints. The failing paths start
at the RX parser's announcement sender register and end at an
announcement-queue SRAM (whose timing view is typical only), at the pick
counts of the sender contexts and at the grant state's error flags.

=======  ==========  ==========  =========  =========
Corner   Setup WNS   Setup TNS   Hold WNS   Clock skew
=======  ==========  ==========  =========  =========
SS       -12.3 ps    -64.8 ps    25.2 ps    58.3 ps
TT       191.6 ps    0           11.0 ps    46.5 ps
FF       236.0 ps    0           3.5 ps     40.0 ps
=======  ==========  ==========  =========  =========

The register tree reaches 9,412 sinks with a mean insertion of 294.4 ps
at SS and 176.7 ps at FF. The SRAM clock pins sit at 311 to 312 ps at SS.
The partition grew to 134.784 x 134.460 um (53.0% utilization of cells
and macros at the floorplan), 0.54 um taller than the routed partition
of the record ``pte_port_route_2af0037.rst``, so its pins moved and the
top must be placed again against these views.

6. Sign-off
===========

The whole sign-off run (``--record``, figures in ``runs/signoff.csv``)
ended in SIGNOFF FAIL on three checks. The drop at the register files
fell below the partition's share, and the reset paths no longer appear
among the worst::

    FAIL  electrical   slew/func/SS: 8 pins over; worst input6963/A 0.421 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.012298 ns (at least 0); 16 of 19118 endpoints miss
    FAIL  rtl          outputs: wr_be[0]; registers: 22 of 9437 registers' next states differ
    PASS  ir           drop/VSS: 0.51229 % (at most 1), drop/VDD: 0.46586 % (at most 1)
    PASS  mutants, gatesim, bench, equiv, drc, lvs, routing, crossings, structure, power

The figures before and after are listed below.

======================  =====================  ====================
Figure                  older RTL, run P7      this run, P8
======================  =====================  ====================
Setup WNS SS            -39.0 ps (rst_n)       -12.3 ps
Setup TNS SS            -3128.0 ps             -64.8 ps
Hold WNS                3.6 ps                 3.5 ps
IR drop VDD / VSS       1.01% / 1.00%          0.47% / 0.51%
Slew violations         0                      8 pins
Mutants, all modules    22 of 30               26 of 30
Synthesis cells         57,397                 57,518
======================  =====================  ====================

7. Not checked
==============

The ECO stage did not run, so the setup and slew misses stand. The
slew misses lie on hold buffers of the south-west corner, where the
router had the last markers. The RTL comparison's unmatched registers
were not traced by hand. No flat timing with the top ran, and the top
has not been placed against these views. Every SRAM path and the IR
figures rest on the typical-only SRAM views and are estimates.
