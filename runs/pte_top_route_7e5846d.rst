.. ============================================================================
.. pte_top_route_7e5846d.rst    Top to GDS and its first whole sign-off run
.. ============================================================================

==============================================
Top to GDS and its first whole sign-off run
==============================================

:Stages: top-floorplan to top-finish (``make top-finish``)
:RTL commit: 7e5846d for the flow, e2db345 for the RTL
:Partition views: the routed partition of run P8 (LEF, and Liberty written
                  one corner a session), without its ECO
:Threads: 4
:Sign-off: ``signoff run signoff/pte_top.toml --record`` with the P8
           partition's views, GDS and sign-off report

1. Placement against the routed partition
=========================================

The routed partition is 0.54 um taller than the one that the top was last
routed against, so the floorplan, power grid and placement were made
again from its own LEF. The south strip is now 20.728 um and the channels
10.116 um, and the die 312.768 x 310.770 um. The bump points of the IR
sources moved up by 0.675 um with the grid and were written again by
``bumps.py``.

Global routing met every layer in 9 extra rounds::

    M7             1083005        149319           13.79%             0 /  0 /  0
    Total          4333418       1062061           24.51%             0 /  0 /  0

Repair after global route left setup at +13.7 ps and hold at +10.1 ps (SS)
and +4.3 ps (FF), with 275 hold buffers. The bus check found every far
write net that crosses a near partition on M7 there (192 nets over
``u_port0`` and 160 over ``u_port2``).

2. Detailed route
=================

The last record ended with the router stopped in its fourth pass. Given
the time, it converged. The violations after each pass were::

    13964  2480  2234  210  60  11  11  5  5  4  4  2 ... 2  0

after 21 passes in 92 minutes, of which the first two took 56. The routed
database has 480,051 instances with fill and 611 mm of wire, 86 mm of it
on M7.

3. Timing ECO
=============

The ECO round of the functional mode found hold at -34.5 ps (SS) and
-32.2 ps (FF), on the scan lockup latches after the stations' last flops.
Hold repair resized one cell and added no buffer (RSZ-0064), and left
-8.6 ps at ``scan_lockup_u_port0_6/D``. Its incremental global route then
stopped on congestion (GRT-0116). With ``-allow_congestion`` the detailed
router crashed::

    Error: checkConnectivity break, net mac0_tx_data[205]
    make: *** [flow/top.mk:222: build/pte_top/eco.odb] Segmentation fault

The routed database therefore goes to the final stage unchanged unless
``TOP_ECO=repair`` is given. The final stage's own timing is listed below.

======  ========  ========  ==========  ==========
Corner  WNS ps    TNS ps    Hold ps     Hold TNS
======  ========  ========  ==========  ==========
SS      +75.2     0         -34.5       -284.9
FF      +336.0    0         -32.2       -348.6
======  ========  ========  ==========  ==========

The clock tree on extracted parasitics reaches the top's 5,251 sinks at
414.5 ps mean (SS) with 158.4 ps of skew, and 245.5 ps (FF) with 59.6 ps.
The stage's last step wrote GDS only after KLayout was given a file name
ending in ``.gds``.

4. Sign-off
===========

The whole run (``signoff run signoff/pte_top.toml --record``) was ended
by the kernel after 22 minutes, when its process held 47 GB during drc,
ir and mutants::

    Out of memory: Killed process 19357 (python3) total-vm:51611656kB, anon-rss:46969204kB

It had judged 23 checks by then, and wrote no report. The missing checks
were run alone afterwards, each with its own output folder, three of them
after corrections of the configuration that the first run called for:
the transfer type's low bit, which synthesis leaves unread
(``structure``), the partition's 384 constant outputs, which its views
give no clock (``crossings``), and the partitions' scan inputs that the
top's stitching rewires (``equiv`` and ``rtl``).

===========  ======  ==============================================================
Check        Result  Figure
===========  ======  ==============================================================
slack        fail    setup +238.2 ps at SS; hold -4.6 ps at SS (1 lockup latch),
                     -6.7 ps at FF (34 far write bits)
electrical   fail    slew 1,925 pins over 320 ps at SS, worst 1.124 ns at
                     ``u_station1/skid_word[527]``; capacitance 1 pin at 56.8 fF
clocks       fail    port skew 59.8 ps against 58.8 ps on 3 of 2,527 registers
ir           fail    4.80% VDD, 4.64% VSS against 2% (9.44% and 5.27% first)
levels       fail    the partition's run P8 fails
structure    pass    after the unread-input entry
crossings    pass    after the static entry
equiv, rtl   pass    after the scan inputs are held
mutants      pass    28 of 30, control 16 of 20
gatesim      pass    24 of 24
others       pass    lock, size, design, placement, grid, macros, parasitics,
                     corners, bench, routing, coverage, power, exceptions,
                     constrained, sdc
drc          n/r     20 of 205 windows done when the run was ended
lvs          n/r     run alone, the command's process reached 40.7 GB and was
                     ended by the kernel
===========  ======  ==============================================================

The first IR run found the drop at the east partitions. The bumps had
been set on a 40 um grid, while the M9 strap pairs repeat every 21.6 um,
so the east column of bumps reached no strap within its pad. The bumps
now sit on the strap pairs, on a grid of 43.2 by 40 um, which halved the
VDD drop. The rest lies inside the east partitions, at x = 233.7 um.

5. Own checks
=============

Flat timing (``make own-check-flat-timing``) read both final netlists and
each copy's SPEF from the sign-off runs T4 and P8, and failed::

    func   SS     far_write         -33.9    -110.1  u_station3/skid_word[31]$_DFF_P_/D
    func   SS     near_write        153.3     -99.9  u_station2/skid_word[257]$_DFF_P_/D
    func   FF     all               276.9     -86.9  u_station3/skid_word[40]$_DFF_P_/D
    shift  SS     all              4472.5     -80.2  scan_lockup_u_port0_6/D

The worst hold path was read in full. Its write net shows 0.8 fF and no
wire delay after the partition's output buffer, because a net that
crosses a partition edge is read in two pieces and the timer keeps only
the partition's piece for a driver inside it. The flat figures of the
write buses therefore leave out the top's wire, which is most of their
delay, and are not a measure of those buses yet.

The summed IR (``checks/floor_targets.py`` on the P8 run and the IR run
above) is 5.26% VDD and 5.15% VSS against 3%. The same check gives 3.8%
SLVT cells in the partition and 2.8% at the top.

The idle-power check ran on the final netlists of both levels, with their
TT parasitics from the sign-off runs. Idle standard-cell power is
43.45 mW against 100.5 mW at full load, 43.2% against 15%. A trial on the
placed top netlist gave 41.7%, with clock power (20.7 mW) and flip-flop
internal power (20.5 mW) making up most of the idle figure.

6. Not checked
==============

The timing ECO did not run, and drc has not run on the top. The flat
figures of nets that cross a partition edge leave out the top's piece.
The partition's views carry no ECO, and the partition itself misses setup
by 12.3 ps (run P8). All figures rest on the typical-only SRAM views
inside the partition and are estimates.
