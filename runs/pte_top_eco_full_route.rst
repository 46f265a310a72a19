.. ============================================================================
.. pte_top_eco_full_route.rst    Top ECO on the P12 views with a full reroute
.. ============================================================================

==================================================
Top ECO on the P12 partition views (T6)
==================================================

:Stages: top-eco (``flow/pte_top/eco.tcl``, functional and shift rounds),
         then the final stage and GDS
:Start: the routed top of run T5, with the views and GDS of partition
        run P12 in place of P8's
:Flow commit: the commit of this record
:Threads: 4, and 8 for detailed routing

1. Cause
========

Run T5 routed the top against partition P8, whose write drivers were sized
for 20 fF, and 1,123 far station inputs broke the 320 ps slew limit. It
also missed setup by 9.6 ps on the far pool debit and hold by 9.6 ps at
SS on three far write bits. Partition P12 drives its write outputs for
50 fF. Its faster outputs take the far write bits' hold at SS from
-9.6 ps to -23.5 ps on the top's routed database::

    [INFO RSZ-0046] Found 466 endpoints with hold violations.
            0 | ... | -23.527 | -452.832 | u_station3/skid_word[184]$_DFF_P_/D

2. Fixes in the ECO stage
=========================

The ECO stage had not run since T4. Four faults were met and mended.

* The routed database holds nets that share a name with a cell, which
  insert_buffer had made. A SPEF written from it reads back with 980 pins
  unannotated, all on far hold cells. The stage now renames such nets
  before extraction, as the final stage did.
* Setup repair stopped at its first move on a net of the occupancy pool
  whose global route reached one of its six pins (RSZ-0074), also after a
  fresh global route. The stop is reported, and the failing paths are then
  mended by swapping their slowest gate to the next drive of the same
  cell, which keeps the extracted parasitics of every net.
* Hold repair resized hold cells but added none, and left the far write
  bits at -12.7 ps. The per-input hold cells of the route stage are now a
  procedure that both stages call, with a second pass for inputs that one
  cell leaves short.
* An incremental detailed route stopped on 2,882 nets whose guides did
  not reach all their pins (checkConnectivity, then a crash). The
  functional round now clears every signal wire and routes the top again
  from a full global route. In the first such run the legalizer left 269
  hold cells on top of locked neighbours without reporting a failure, and
  the router then stayed at about 150 markers on M1. The functional round
  now locks no cell, and ``check_placement`` follows the legalizer.

3. Result
=========

The functional round (run T6) repaired hold on 466 endpoints (314 hold
cells moved beside their station flops, 39 far inputs given a cell of
their own), found no gate to size up once setup repair had stopped, and
routed all 32,134 signal nets again. The router finished with no marker in
23 passes, as the route stage had in T5::

    7884  924  612  9  7  7  2  ...  2  0

The shift round found nothing to fix (hold +30.2 ps at SS, +6.5 ps at FF
in its own view). Sign-off's timing and electrical checks on the final
layout are compared below with run T5.

==========================  ======================  ======================
Figure                      T5 (P8 views)           T6 (P12 views)
==========================  ======================  ======================
Setup WNS at SS             -9.6 ps, 12 endpoints   -3.7 ps, 1 endpoint
Hold WNS at SS              -9.6 ps, 3 endpoints    -43.8 ps, 72 endpoints
Hold WNS at TT              -2.8 ps, 7 endpoints    -27.5 ps, 51 endpoints
Hold WNS at FF              -3.1 ps, 9 endpoints    -22.1 ps, 51 endpoints
Slew pins over 320 ps, SS   1,123, worst 671.2 ps   913, worst 628.1 ps
Router markers              0                       0
clocks                      pass                    pass
==========================  ======================  ======================

The worst hold path runs from ``u_port3/wr_be[37]`` straight into
``u_station3/skid_word[37]``, with 21.9 ps of wire and no hold cell: the
P12 view's clock-to-output is 360.3 ps, and the station's gated skid
clock arrives at 717.9 ps against the partition's 284.8 ps. In the
round's own view before the reroute this input was not short of hold, so
the repair and the per-input cells passed it by. The round's repair sees
the nets it changes on global-route estimates, and the full reroute then
moved the far write bits' hold by up to 20 ps. The slew pins fell by a
fifth only: the far stations' inputs are still limited by the length of
the far nets that the router sends down a strip or the spine.

4. Sign-off
===========

Sign-off ran on the T6 layout in three parts (timing with electrical
and clocks, IR, gatesim) and once in full without drc and lvs. No part
wrote a record row, since none was a whole run. The results are listed
below.

==============  ========  ====================================================
Check           Result    Figure
==============  ========  ====================================================
slack           fail      as in the table above
electrical      fail      913 slew pins at SS, 734 at TT, 650 at FF
clocks          pass
routing         fail      1,768 corner-spacing faults on M2 to M6, and
                          minimum-area faults (15,929 on M2, 1,092 on M3,
                          1,400 on M4, 941 on M5, 106 on M6)
ir              fail      2.32% VDD and 2.28% VSS against 2%
gatesim         pass      24 of 24 tests
macros          fail      the abstract LEF of P8 against P12's GDS
lock, size,     pass
structure,
equiv, rtl,
placement,
parasitics,
corners,
crossings,
grid, power,
exceptions
==============  ========  ====================================================

The routing faults are new: T5's layout passed the same check, and the
router reported no marker in T6. The ECO stage wrote its database after
the closing extraction, and extraction drops the router's patches, which
is where the router puts its minimum-area fills. Every other stage of both
levels writes its database before extraction. The stage now does so too.
The fix follows from reading the script and has not been run.

The macros check compared the top's abstract, which still held P8's LEF
(its obstructions are 72 nm taller and cover P12's), with P12's GDS. A run
with matching views was started and stopped with its machine.

5. Second round
===============

A second functional round that routed only its changed nets stopped in
the detailed router as in T4, on 2,812 nets whose guides did not reach
all their pins (checkConnectivity, then a crash). The router does not
write its guide updates back (DRT-0245), so a database routed in full
has the same mismatch. Each round therefore routes the top in full, about
55 minutes, and the stage no longer offers a changed-nets route. A second
full round on the T6 database stopped with its machine and left no
result.

6. Not checked
==============

drc and lvs were not run on this layout, nor were the own flat-timing,
scan-shift and layout-match checks. The layout mixes P8's LEF with P12's
timing views and GDS, and the committed flow cannot make it again. All
figures rest on the typical-only SRAM views and are estimates.
