.. ============================================================================
.. pte_port_eco_7e5846d.rst     Partition ECO on extracted parasitics
.. ============================================================================

==============================================
Partition ECO on extracted parasitics
==============================================

:Stage: pte_port-eco (``flow/pte_port/eco.tcl``, ``eco_route.tcl``)
:Start: the routed database of run P8 (RTL e2db345) and its SPEF
:Flow commit: 7e5846d
:Threads: 8

1. Repair
=========

The ECO stage of run P8 rebuilt the global route of the routed database
before repair, and repair stopped on it::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_grant_state/_20342_/Y' and net 'u_grant_state/_04640_' at grid
    (78375, 48735): found route to 1 pins, expected 8

The stage now repairs on the routed database with the route's SPEF read
for each corner, starts the incremental global route from the routed
wires, and clears the wires only of the nets whose cells were added,
resized or moved. The write outputs were budgeted at 50 fF in the same
change (design review I14). Repair resized 622 cells, 625 of them for
slew on the write outputs, and added 3 buffers and 69 hold buffers::

    [INFO RSZ-0034] Found 626 slew violations.
    [INFO RSZ-0039] Resized 622 instances.
        final |  0 |  10 |  0 |  0 |  1 | +0.0% | -3.308 | -638.9 | -6.5 | 2 | u_grant_state/error_halt\[60\]$_SDFF_PN0_/D
    [INFO RSZ-0032] Inserted 69 hold buffers.

In all 702 cells changed and 1,404 nets lost their wires. Repair reads
no parasitics for the nets it builds (EST-0027) and counts them at the
wire-load estimate.

2. Detailed route
=================

The detailed router left 8,989 markers after its first pass and 2,767
after its second, and stopped in its third::

    [ERROR DRT-1231] Pin u_write_issuer/late_data\[424\]$_DFF_P_/D does not have access point

That flop and its neighbours within 2 um were untouched by the ECO. The
route step is now a stage of its own, which make runs up to four times,
each time clearing the nets of the pins that the last attempt named. The
second attempt stopped the same way on ``u_write_issuer/wr_be[54]``.
The third passed its third pass with 2,116 markers and had 1,804 left in
its fourth when the machine ran out of memory and the kernel ended it,
while a sign-off run of the top was using 47 GB.

=============================  ===========  ==========  ==========
Figure                         P8           after       route
                                            repair      attempt 3
=============================  ===========  ==========  ==========
Setup WNS at SS                -12.3 ps     -3.3 ps     not timed
Setup endpoints missing        16           2           not timed
Hold WNS at FF                 +3.5 ps      +10.0 ps    not timed
Write-output slew repairs      none         625         not timed
Router markers                 0            n/a         1,804
=============================  ===========  ==========  ==========

3. Not checked
==============

No ECO database was written, so the partition stays at run P8, whose
timing and electrical misses stand in ``signoff/pending``. The ECO stage
is left out of the default flow (``PORT_ECO=none``) until its route step
has finished once. The repair figures use the flow's own extraction and
the typical-only SRAM views, and are estimates.
