.. ============================================================================
.. pte_top_place_mesh.rst        Top mesh trial judged at placement
.. ============================================================================

==============================================
Denser M8 and M9 mesh judged at placement (T7)
==============================================

:Stages: top-abstract to top-place, in a clone of the repository with the
         partition's globally placed database (the CI views)
:Flow commit: 856c829, with the trial settings named below
:Threads: 4

1. Aim
======

The top's static drop was 2.25% VDD and 2.22% VSS against its 2% share in
run T5, and 2.32% and 2.28% with the P12 partition in run T6. Run T4 had
found most of the drop in the M8 and M9 mesh, and the denser mesh of T5
(straps every 7.2 um instead of 21.6 um) halved it. M8 and M9 straps may
be at most 2 um wide and keep 1 um apart, so the trial put pairs of
1.66 um straps, 1.04 um apart, every 5.4 um on both layers, 38% more metal
than 1.6 um every 7.2 um.

2. Result
=========

The place stage's own estimate (OpenROAD's solver, bumps every 40 um,
25 mW a partition) hardly moved, and the trial was dropped.

============================  ==================  ==================
Figure, place stage estimate  1.6 um every 7.2    1.66 um every 5.4
============================  ==================  ==================
VDD static drop               0.95%               0.93%
VSS static drop               1.08%               1.09%
============================  ==================  ==================

A probe on the CI clone's placed top, with each partition at the 45 mW of
its own sign-off run, wrote the solver's voltage at every supply pin. The
solver takes each partition as a single terminal at its centre, and the
worst drop lies there::

    u_port3  VDD  M1  233.736  233.661  0.619221
    u_port2  VDD  M1  233.736   89.085  0.619226
    u_port1  VDD  M1   78.672  233.661  0.621858
    u_port0  VDD  M1   78.672   89.085  0.621862

That is 10.8 mV, or 1.71% of 0.63 V, at the east partitions' centres.
The worst of the top's 22,410 own cells is 2.3 mV (0.36%). The drop of
the estimate therefore follows the path into one node per partition,
which the mesh barely shortens. Sign-off's worst drop in run T6 also lay
at the partitions' centres. How sign-off distributes a hardened block's
current was not read from its reports, since the T6 reports did not
outlast their machine.

3. Not checked
==============

Sign-off's ir check was not run on the trial. The partition views were
those of the globally placed partition, and the partitions' power in the
place stage is a fixed estimate. All figures are estimates.
