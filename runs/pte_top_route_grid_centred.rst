.. ============================================================================
.. pte_top_route_grid_centred.rst  Centred M7 straps and slew ECO
.. ============================================================================

==========================================================
Centred M7 straps and the slew and port-hold ECO (run T16)
==========================================================

:Stages: top-finish from the floorplan, then sign-off with every check
         but lvs, and the own checks
:Start: views of partition run P20
:Flow commit: 4a8dd54, in the main work tree. Commit 8ccc194 then fixed
              the threshold swap's report, which printed the repair margin
              of 10 ps beside a swap made to 25 ps.
:Threads: 8

1. Causes
=========

Run T15 left two sign-off checks open at the top. The ir check found
2.50% VDD and 2.29% VSS against the top's 2% share, at the east
partitions. The analysis takes each partition's whole current at one node
near its centre. The west partitions had a VDD strap pair 0.4 um from that
node, and the mirrored east partitions had the nearest straps 5.2 and
5.6 um away, with one strap fewer across them (300 M6 to M7 vias against
325)::

    VDD straps around the west centre x = 79.536     69.128  79.928  90.728
    VDD straps around the east centre x = 236.328    231.128  241.928

The electrical check found 19 slew pins over 320 ps at SS. Their nets
were traced on T15's final database and SS parasitics:

* 10 pins on three pool returns from the near partitions' pins at
  y = 137 um down the spine to the pool, 120 um on M3 (4.5 kohm);
* one reserve write-data bit, 171 um on M3 and M5 from the register
  router to the pool;
* two register-router outputs driving all four partitions, about 45 fF;
* 4 pins on two far write nets over the near partition, 135 um of M7 and
  40 to 50 um of M2 to M4 at the station end.

The global route's estimate had found 2 of them. Flat timing on T15
missed setup by 5.8 ps on the far pool debit, which the threshold swap
had met on the views, and missed hold on two input-port paths: the near
write valid (-3.6 ps at SS in the functional mode, -14.5 ps in the shift
mode) and the core reset synchronizer's removal in the shift mode
(-24.8 ps). Both start at top input ports, whose budgets refer to a
partition register's clock pin.

2. Fixes
========

T16 carries five flow changes:

* The top's M7 pitch is fitted to the distance between the two columns'
  partition centres (156.792 um in 15 pitches of 10.4528 um), with a VDD
  and VSS pair on each centre (commit 8e359a3). All four partitions now
  meet 325 VDD V6 and 247 V7 vias.
* Global-route repair works to a 20% slew and capacitance margin.
* The hold ECO's pick step lists every net whose extracted slew passes
  288 ps, partition inputs included, since the partition's views give
  their inputs no limit. The place step puts a BUFx4 ahead of all the
  net's loads, at the end of the M7 run for a far write net and halfway
  between driver and loads for others (commit 14ee73a).
* The hold ECO picks in both modes, with a 40 ps margin and the slower
  hold cell on input-port paths (commit 95ca61b). Hold cells of partition
  inputs start beside the pin (commit 4a8dd54).
* The threshold swap takes paths within 25 ps of setup.

3. Results
==========

The first detailed route ended with no marker, so the clock-port step of
commit 2ec8bbb has now run in a whole top run. The ECO listed 301 hold
endpoints (100 from the shift mode, 102 with the slower cell) and 80 slow
nets (26 far write, 54 others), and its route also ended with no marker.
Sign-off, every check but lvs, with ``--record``::

    OPEN  electrical   7 of 13 items passed, 118 s
      fail slew/func/SS: 3 pins over; worst eco_slew_79/A 0.4798 ns (at most 0.32),
        u_station1/_4571_/A2 0.3293 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 121 s
    FAIL  ir           2 of 3 items passed, 1761 s
      fail pending/*: nothing fails under the pending row pte_top:ir: remove the row
    PASS  mutants      2 of 2 items passed, 2746 s
    SIGNOFF FAIL pte_top (not signed off): 26 passed; failed: ir; open: electrical;
      not applicable: frozen, antenna, rebuilt, faults, record; not run: lvs

The ir check failed only on its stale pending row. The drops are 1.78%
VDD and 1.76% VSS. The four partitions' nodes now lie within 1.4 mV of
each other on VDD and 3.0 mV on VSS, where T15's east pair had dropped
5.3 mV more than the west pair on VDD. The row was removed, and a run of the ir check alone then
passed::

    PASS  ir           2 of 2 items passed, 996 s

The table compares T15 and T16.

===================================  ================  ================
Figure                               T15               T16
===================================  ================  ================
Static IR at the top, VDD / VSS      2.50% / 2.29%     1.78% / 1.76%
Summed IR of both levels, VDD / VSS  3.23% / 2.82%     2.51% / 2.28%
Slew pins at SS / TT / FF, sign-off  19 / 2 / 0        3 / 1 / 1
Worst slew at SS, sign-off           366.3 ps          479.8 ps
First detailed route markers         2 (hclk)          0
Hold ECO endpoints                   127               301
Slew ECO buffers                     none              80
Threshold swap, cells                32                77
Final setup at SS, sign-off          0.0 ps            0.0 ps
Final hold, SS / FF, sign-off        +11.6 / +7.1 ps   +16.3 / +9.1 ps
Flat setup, worst flop path at SS    -5.8 ps           +53.1 ps
Flat hold, functional / shift        -3.6 / -24.8 ps   +2.2 / +9.0 ps
Die / design area                    97,163 um2 /      97,163 um2 /
                                     77,202 um2        77,396 um2
Wire length                          454,828 um        450,840 um
===================================  ================  ================

Among the own checks on P20 and T16, scan shift passes all 8 chains at
both levels, the layout match and the four-state check pass, and the
floor targets pass, the summed IR included. Idle power stays at 43.2% of
full load (43.88 mW against 101.64 mW at TT), since nothing in T16
changes the clocks of the registers. Flat timing passes in both
modes at both corners. The worst setup is the borrowing scan lockup latch
(0.0 ps), the far pool debit has +53.1 ps at SS, and the worst hold is
+2.2 ps at FF in the functional mode (``scan_lockup_u_port1_1/D``).

4. What is still open
=====================

Three pins stay over the slew limit at SS. Two are on one far write net
(``wr_be[102]``, 329.3 ps at ``u_station1/_4571_/A2`` and its hold cell),
which the pick step had found under 288 ps and which rose after the ECO's
route. The worst is on a scan link from an hclk lockup latch at the top
edge to a station's scan input in the south-west. Global-route repair
buffered that link down the spine and then across the near partition
``u_port0`` to the west strip, where legalization put the buffer that
should have stood over the partition. The ECO's buffer then landed in the
west strip too, fed across the channel from the spine (479.8 ps at
``eco_slew_79/A``, 363.6 ps at ``wire5501/A`` before the ECO). Two more
links of the same kind lie just under the limit. The channels carry no
rows, so no buffer can stand halfway. Reordering the top's chains so that
the hclk lockups feed nearby registers, or rows in the channels for
repeaters, would remove such links.

Sign-off left out lvs ('tool:'). The flow's clock report was not read.
All timing, IR and power figures rest on the typical-only SRAM views and
are estimates.
