.. ============================================================================
.. pte_top_route_input_slew.rst  Partition input slew and ECO slew margins
.. ============================================================================

====================================================================
Partition input slew limits and the ECO's slew margins (runs T17, T18)
====================================================================

:Stages: T17: top-finish from the floorplan, then sign-off with every
         check but lvs and the own checks. T18: T17's routed database
         through the ECO, the threshold swap and the final stage, then
         sign-off's electrical and slack checks alone
:Start: views of partition run P20, rewritten with input slew limits
:Flow commits: f9022ad and 5311f2d (T17), 71baf59 (T18)
:Threads: 8

1. Causes
=========

Run T16 left 3 slew pins over 320 ps at SS. The worst, 479.8 ps at
``eco_slew_79/A``, was on a scan link from an hclk lockup latch at the
top of the spine to a station's scan input at the west end of the south
strip. Global-route repair had buffered the link on the straight line
between its ends, across ``u_port0``, and legalization had put those
buffers in the west strip. The ECO then put its own buffer halfway
between the spine and the west strip, over ``u_port0``, and legalization
moved it into the west strip too. Its input wire crossed the channel,
which has no rows. The other two pins were on a far write net that the
ECO's pick had found under its 288 ps limit.

A probe had also found that the partition's Liberty views give their
inputs no slew limit. Sign-off's electrical check therefore never judged
the slew that the top brings to a partition, and T16 had 4 partition
inputs over 320 ps.

2. Fixes
========

* The partition's views give every signal input the kit cells' limit of
  320 ps (commit f9022ad). The views of run P20 were written again from
  its final database. They differ from the earlier ones only in the 580
  ``max_transition`` lines.
* The ECO's slew buffer for a net whose halfway point is off the rows
  goes halfway along the shortest path of one or two bends that does not
  cross a partition, moved along that path to the nearest row (16 nets in
  T18), or beside the driver where no such path exists (5 nets in T18).
* The far write nets were picked from 248 ps in T17. After T17, the pick
  limits became 240 ps for all nets and 200 ps for far write nets (commit
  71baf59), since T17's ECO route raised a pool return from 279.6 to
  326.3 ps and a far write net from 231.9 to 330.5 ps.

A new order of the top's scan chains was tried first and withdrawn
(run T17 as first started, not kept). Each chain's core-clock segment ran
down the spine and then out and back along its slice of the south strip,
so that no link crossed a partition. On T16's placement this cut the
links' length from 21.7 to 14.4 mm and the links over a partition from
14 to 0. The global route then failed with 210 overflows on M6, with and
without the new input limits::

    M6              509125         43296            8.50%             3 /  0 / 210

In that route's guides the spine carries about 650 vertical wires at
mid-height, most of them far write nets (99 ``wr_data`` bits on M3 alone
at y = 120 um). Far write nets such as ``wr_data[1843]`` ran down the
column of gcells at ``u_port2``'s edge, where M6 has no capacity, and
jogged across it on M6. By reasoning, the chains' eight runs down the
spine pushed them there. The chains went back to their first order
(commit 5311f2d).

3. Results
==========

T17 met setup at global route with no overflow, and its first detailed
route ended with no marker. Its ECO picked 2,016 hold endpoints, 1,928 of
them in the shift mode, against 301 and 100 in T16. Most are partition
inputs on the MAC RX buses (521 at ``u_port3``), at down to -7.8 ps of
hold in the shift mode on the routed database, where T16 had +35.8 ps on
the same pin. The cause was not read. By reasoning, the hold repair ahead
of the route no longer puts slow cells on nets into partition inputs
where they would pass the new 320 ps limit, and the ECO's hold cells,
which stand beside the pin, take those endpoints instead.

The threshold swap changed 81 cells, and T17 ends with setup met at SS
(0.0 ps on a borrowing lockup latch) and hold +27.2 ps at SS and +8.2 ps
at FF. Sign-off, every check but lvs, with ``--record``::

    OPEN  electrical   11 of 13 items passed, 153 s
      fail slew/func/SS: 5 pins over; worst route_hold_74/A 0.3305 ns (at most 0.32),
        u_station1/_4560_/A2 0.3304 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 155 s
    PASS  ir           2 of 2 items passed, 3286 s
    PASS  mutants      2 of 2 items passed, 4505 s
    SIGNOFF PARTIAL pte_top (not signed off): 27 passed; open: electrical; not applicable:
      frozen, antenna, rebuilt, faults, record; not run: lvs

The TT and FF corners have no slew pin over the limit, and no partition
input is over it at any corner. The five pins at SS are two loads of a
far write net (``wr_be[107]``, 195 um from ``u_port1``'s pin to the
station, 330.5 ps) and three pool inputs on ``pool_return[3]``, 130 um
down the spine from ``u_port0``'s pin (326.3 ps). A session on the pick
step's parasitics of the routed database read both under the pick's
limits, at 231.9 ps and 279.6 ps, so the ECO's route raised them by
99 ps and 47 ps. At that step 332 nets were over 200 ps, 130 over 240 ps,
47 over 288 ps and 9 over 320 ps.

T18 took T17's routed database through the ECO of commit 71baf59, which
placed 285 slew buffers (241 on far write nets) beside the same 2,016
hold cells. The stages ran by hand in a second work tree, with the
commands of ``flow/top.mk``, since ``make`` counts the ECO's settings
into the clock-tree stage's stamp and would have started again from the
tree. The ECO's route ended with no marker, the threshold swap changed
80 cells, and the flow's final reports give setup 0.0 ps at SS and hold
+26.3 ps at SS and +8.9 ps at FF. The flow's own slew report, which read
the same five pins as sign-off on T17, lists five pins at SS::

    u_occupancy_pool/_1066_/A2            320.00  325.51   -5.51 (VIOLATED)
    u_occupancy_pool/_1084_/C             320.00  325.50   -5.50 (VIOLATED)
    u_occupancy_pool/_1065_/A2            320.00  325.45   -5.45 (VIOLATED)
    u_occupancy_pool/_1085_/C             320.00  325.43   -5.43 (VIOLATED)
    u_station2/u_skid_gate.u_gate/SE      320.00  320.74   -0.74 (VIOLATED)

The first four are on another pool return, ``pool_return[7]`` (124 um
down the spine), which the pick had left under 240 ps. The fifth is the
``scan_en`` net to two partitions and a station's clock gate, for which
no path clear of the partitions was found, so its buffer went beside the
driver and drives 180 um of wire. A sign-off run of the electrical and
slack checks alone on T18 read the same 5 pins and passed slack (hold
+8.9 ps at FF)::

    OPEN  electrical   11 of 13 items passed, 185 s
      fail slew/func/SS: 5 pins over; worst u_occupancy_pool/_1066_/A2 0.3255 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 185 s

The other sign-off checks and the own checks were not run on T18.

The table compares T16, T17 and T18. Sign-off figures are at SS unless
named.

======================================  ==============  ==============  ==============
Figure                                  T16             T17             T18
======================================  ==============  ==============  ==============
Slew pins at SS / TT / FF               3 / 1 / 1       5 / 0 / 0       5 / 0 / 0
Worst slew at SS                        479.8 ps        330.5 ps        325.5 ps
Partition inputs over 320 ps            4 (unjudged)    0               0
Hold ECO endpoints (shift mode)         301 (100)       2,016 (1,928)   2,016 (1,928)
Slew ECO buffers (far write)            80 (26)         94 (78)         285 (241)
Threshold swap, cells                   77              81              80
Final setup at SS                       0.0 ps          0.0 ps          0.0 ps
Final hold, SS / FF                     +16.3 / +9.1    +27.2 / +8.2    +26.3 / +8.9
Static IR at the top, VDD / VSS         1.78% / 1.76%   1.78% / 1.76%   not run
Flat timing, worst hold                 +2.2 ps (FF)    +3.3 ps (FF)    not run
Flat timing, far pool debit at SS       +53.1 ps        +30.2 ps        not run
Wire length, final                      450,840 um      438,092 um      437,448 um
======================================  ==============  ==============  ==============

Among the own checks on P20 and T17, flat timing passes in both modes at
both corners, scan shift passes all 8 chains at both levels, and the
four-state, layout-match and floor-target checks pass (summed IR 2.51%
VDD and 2.28% VSS, SLVT 4.3% and 2.4%).

Idle power fails as before, at 43.7% of full load (44.28 mW against
101.31 mW at TT, 43.2% on T16), since nothing in T17 changes the clocks
of the registers.

4. What is still open
=====================

The top's electrical check stays open. Each ECO leaves a few long nets
over the limit that it had found under its pick limit. By reasoning, its
full detailed route gives them other layers and tracks, which was not
traced net by net, and the pool return nets run about 130 um down the
crowded spine from a partition pin with no buffer. Better margins alone did not close it (T17 and T18). A
second slew pass on the ECO's routed database, or a buffer on each pool
return at placement, would act on the nets that the route actually
leaves slow. The ``scan_en`` net needs a path-aware buffer or a stronger
one.

The ECO's settings stand in ``back_settings.tcl``, which the stamp of
every back-end stage from the clock tree on counts, so a change to them
makes ``make`` start the top again from the tree. T18 therefore ran by
hand, and the settings belong in a file of the ECO's own.

The 1,928 shift-mode hold endpoints at the MAC RX inputs were not traced
on a database, so their cause is reasoning only. T18 was not signed off,
and no own check ran on it. The top's lvs was not tried again, since the
machine's memory was taken by the partition's and the top's routes
throughout the session.
