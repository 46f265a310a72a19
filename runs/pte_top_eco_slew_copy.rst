.. ============================================================================
.. pte_top_eco_slew_copy.rst     Top ECO with slew buffers that copy their driver
.. ============================================================================

=========================================================
Top ECO with slew buffers that copy their driver (T24)
=========================================================

:Runs: P40 (partition) and T24 (top)
:Stages: ``make pte_port-back`` and ``make top-vt-swap TOP_PARTITION_VIEWS=views/pte_port``
         side by side, then ``make top-finish TOP_PARTITION_VIEWS=views/pte_port``
:RTL commit: 0f5efc7
:Flow commit: c3e3ceb for the ECO, 41c3558 for the final stage
:Partition views: the committed views of run P39
:Threads: 8 for each level's back end

1. Cause
========

Run T23 failed sign-off's electrical check on 429 scan enable pins of the
NoC output stations, at up to 355.4 ps of slew at SS against 320 ps.
Placement had built each station's scan enable as a chain of BUFx24
segments, and the ECO's slew rounds put a BUFx4 ahead of all the loads
of a segment, so that nine BUFx4 buffers each drove 70 to 88 loads.

2. Fix
======

A slew buffer now copies the net's driver where that is a buffer
stronger than BUFx4 (commit c3e3ceb). The final stage lists the worst
load slew on both sides of every buffer that the slew rounds placed
(``reports/final_slew_buffers.txt``, commit 41c3558), so that each net of
those rounds is read after the final extraction and not the scan enable
nets alone.

The build folder was empty at the start, so the partition was built
again from synthesis (P40) while the top ran from synthesis to its
threshold swap on the committed views of P39. The two runs shared the
machine's 15 cores at 8 threads each.

3. Results
==========

P40 repeated P39 at every stage that it reports: setup at SS after the
detailed route of -39.7 ps with 86 failing endpoints, and +5.1 ps at SS
with hold +8.3 ps at FF after the hold ECO. Its four hand-off views are
equal byte for byte to the committed views of P39, which the top used::

    same pte_port.lef
    same pte_port_SS.lib
    same pte_port_TT.lib
    same pte_port_FF.lib

T24 repeated T23 up to its ECO: 4,287 hold cells at the tree stage and
523 for the shift mode, a global route that cleared its overflow after
17 extra rounds, a detailed route with no marker and setup at SS of
-16.4 ps on the extracted route. The ECO picked the same 1,442 hold
endpoints and 180 slew nets. With the mend, the first round's 180
buffers are 152 BUFx4, 4 BUFx6f and 24 BUFx24, where T23 placed 180
BUFx4. Its route ended with no marker. The second pick then listed 7
nets over 280 ps at SS, against 31 in T23, and one of them is a scan
enable pin::

    u_occupancy_pool/_1114_/B                 spine     283.8
    eco_slew_11/A                             channel   298.6
    u_occupancy_pool/_0925_/C                 channel   288.1
    eco_slew_18/A                             driver    292.4
    u_station1/_4565_/A2                      far       300.8
    route_hold_245/A                          far       284.4
    u_station2/skid_word[426]$_DFF_P_/SE      spine     282.3

The table below compares T24 with T23 where both have a figure.

======================================  ==============  ==============
Figure                                  T23             T24
======================================  ==============  ==============
Tree stage hold cells, shift mode       4,287, 523      4,287, 523
Global route overflow, rounds           0, 17           0, 17
Detailed route markers                  0               0
Setup at SS after detailed route        -16.4 ps        -16.4 ps
Hold ECO endpoints, slew nets           1,442, 180      1,442, 180
First round BUFx4, BUFx6f, BUFx24       180, 0, 0       152, 4, 24
ECO route markers                       0               0
Second slew round nets                  31              7
Scan enable nets in the second round    21              1
Second ECO route markers                0               0
Threshold swap cells                    72              71
Final setup at SS                       0.0 ps (met)    0.0 ps (met)
Final hold at SS and FF                 +28.1, +7.0 ps  +28.1, +7.9 ps
Top clk insertion at SS, final mean     651.9 ps        650.3 ps
Worst load slew at a slew buffer (SS)   not listed      297.4 ps
======================================  ==============  ==============

The final stage's slew list reads all 187 slew buffers. The worst load
slew on either side of any of them is 297.4 ps at SS, at the input of
the second round's ``eco_slew_second_1``. The 25 BUFx24 copies of both
rounds drive 9 to 87 loads each, and the worst scan enable load of any
slew buffer is at 219.7 ps::

    eco_slew_second_1   BUFx4_ASAP7_75t_L   input     1   297.4  eco_slew_second_1/A
    eco_slew_145        BUFx24_ASAP7_75t_L  output   81   219.7  u_station0/noc_wr_data[430]$_DFF_P_/SE
    slew buffers                        187
    worst load slew ps                297.4

The final stage's report of slew, capacitance and fanout violators at
its two corners (``reports/final_electrical.txt``) is empty.

The two levels shared the machine, and each ECO route took 1 h 28 min
where T23's took 38 and 39 min alone.

4. Sign-off
===========

The sign-off checks electrical and slack ran on T24 as one run
(``--only electrical,slack``, 4 minutes at 4 cores), with the partition's
whole sign-off run of P40 beside it. Both passed::

    PASS  electrical   13 of 13 items passed, 231 s
    PASS  slack        39 of 39 items passed, 232 s
    figures: period_ns=1.176 setup_slack_ns=0 hold_slack_ns=0.007873
    SIGNOFF PARTIAL pte_top (not signed off): 2 passed; not run: ...

The electrical items read the worst slew at 297.4 ps at SS, at
``eco_slew_second_1/A``, and at 280.2 ps at TT and 296.7 ps at FF, at
``u_station1/skid_word[222]$_DFF_P_/SE``, all against 320 ps, with no
pin over in either mode.

==================================  ==============  ==============
Sign-off figure                     T23             T24
==================================  ==============  ==============
Electrical                          fail, 429 pins  pass
Worst slew at SS                    355.4 ps        297.4 ps
Setup at SS                         0.0 ps          0.0 ps
Hold, worst of SS and FF            +7.0 ps         +7.9 ps
==================================  ==============  ==============

5. Not checked
==============

A second run on T24 (``--only`` with twelve layout and timing checks,
4 cores) had printed these lines when this record was written, and had
not ended, so it gives no verdict::

    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  placement    4 of 4 items passed, 130 s
    PASS  grid         7 of 7 items passed, 223 s
    PASS  macros       7 of 7 items passed, 376 s
    PASS  parasitics   3 of 3 items passed, 381 s
    PASS  corners      11 of 11 items passed, 381 s
    PASS  routing      6 of 6 items passed, 558 s

The other checks of that run (clocks, sdc, constrained, exceptions) had
not ended, and the top's remaining checks did not run on T24, so the top
is not signed off on it: lock, design, bench, coverage, mutants, gatesim,
equiv, rtl, crossings, frozen, antenna, power, ir, drc, rebuilt, levels,
goals, faults and record. The top's lvs stays a 'tool:' row and was not
tried again. P40's whole sign-off run had passed 11 checks and had not
ended. Flat timing on P40 and T24 had stitched both corners' parasitics
and not ended its first mode, and the other own checks did not run. All
timing, IR and power figures rest on the typical-only SRAM views and are
estimates.
