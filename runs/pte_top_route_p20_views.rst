.. ============================================================================
.. pte_top_route_p20_views.rst  Top on the signed-off partition's views
.. ============================================================================

====================================================
Top on the signed-off partition's views (run T14)
====================================================

:Stages: top-finish from the floorplan, then the whole sign-off run
:Start: views of partition run P20 (``make top-finish
        TOP_PARTITION_VIEWS=build/pte_port/views``)
:Flow commit: bf87fe1 to the detailed route, 7b153cd for the hold ECO,
              the threshold swap and the final stage
:Threads: 4, the detailed router 8

1. Cause
========

Run T12 stood on the views of partition run P15, whose RTL predates the
partition's three changes after the freeze. The partition's outline grew
with run P18 (die area 18,208 um2 against 18,123), so the top's floorplan,
placement and tree were made again. The flow of commit bf87fe1 gives each
far write net that the global route sends round its near partition two
BUFx4 repeaters, one where it enters its strip or the spine beside the near
partition's top and one level with the near partition's middle.

2. Stages
=========

The partition's views put its latest register 295.7 ps after its clock pin
at SS (313.4 ps on P15's views). The tree at CTS clocked the top's 5,219
registers at a mean of 687.4 ps at SS. After repair the clock-tree
database met setup at SS and held +10.1 ps at SS and +10.0 ps at FF.

The global route placed 1,330 repeaters for 665 far nets with no overflow.
The hold stage gave 710 far station inputs a hold cell and ended at setup
0.0 ps and hold +10.3 ps at SS and +10.0 ps at FF.

The first detailed route ran 57 minutes at 8 threads and ended on two
markers, both on M7 at the north edge::

    violation type: Metal Spacing
        srcs: net:ahb_hwdata[7] net:hclk
        bbox = (156.7680, 306.9970) - (156.8000, 307.2600) on Layer M7

The tree builder gives each clock's root net a double-spacing rule
(``CTS_NDR_10`` on hclk, 64 nm on M7), and the ``hclk`` pin stands between
two AHB pins at the 64 nm pitch, so no wire at the pin can keep that
spacing. T12 had the same pin order and routed clean. The hold ECO now
routes the nets of the two clock ports at the default rule (commit
7b153cd). The floorplan should give the clock pins a free track on each
side, which would take the whole top run again.

On the routed database the ECO picked 75 endpoints under its 10 ps hold
margin (setup met at SS, hold +7.3 ps at SS and +5.5 ps at FF), and its
second detailed route ended with no marker. Its new routes left ten
endpoints of ``u_occupancy_pool/pool_free`` short of setup at SS::

    Startpoint: u_port1 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_occupancy_pool/pool_free[8]$_SDFF_PP0_
         1   13.5   72.3  505.7  818.5 v u_port1/pool_debit (pte_port)
                                -7.8   slack (VIOLATED)

The path leaves ``u_port1`` 505.7 ps after the partition's clock pin and
runs through the pool's debit count and free-space adder. A new stage
between the ECO and the final stage (``flow/pte_top/vt_swap.tcl``, make
target ``top-vt-swap``) gives the logic cells and data buffers of every
path within the 10 ps setup margin their SLVT twins on the extracted
database, as the partition's threshold swap does. It swapped 70 cells::

    margin ps                          10.0
    cells swapped                        70
    SS       before         -7.8       10.2
    SS       after           0.0       10.2
    FF       before         84.8        9.0
    FF       after          93.7        9.0

The first version of the stage extracted parasitics in the session that
wrote ``vt.odb``, and extraction drops the router's patches. Sign-off's
routing check on that database failed with 15,722 M2 minimum-area markers
and about 1,900 corner-spacing markers, and the layout match found 10
wire shapes of the database missing from the GDS. The stage now picks the
cells in one session and swaps them in a second one, which writes the
database before it reads the first session's parasitics back (commit
8e77616). It swapped the same 70 cells, and routing and layout match pass.

3. Results
==========

The table compares the final stage's reports with those of T12 and T13.

===================================  ============  ============  ============
Figure                               T12           T13           T14
===================================  ============  ============  ============
Partition views                      P15           P15           P20
Far repeaters                        none          505           1,330
Detailed route markers, ECO route    0             0             0
Hold ECO endpoints                   133           144           75
Final setup at SS                    0.0 ps        0.0 ps        0.0 ps
Final hold, SS / FF                  +10.6 / +6.2  +9.2 / +7.1   +10.2 / +9.0
Slew pins at SS, sign-off            536           220           191
Slew pins at TT and FF, sign-off     415 and 339   128 and 99    101 and 66
Worst slew at SS, sign-off           639.3 ps      457.3 ps      499.9 ps
Top registers, mean clock at SS      686.0 ps      not read      643.5 ps
===================================  ============  ============  ============

Sign-off ran every check but lvs on T14 with the partition's run P20 for
its ``levels`` check (``--only`` with all other checks, and ``--record``)::

    PASS  slack        39 of 39 items passed, 132 s
    PASS  routing      6 of 6 items passed, 684 s
    PASS  drc          3 of 3 items passed, 2131 s
    PASS  mutants      2 of 2 items passed, 1942 s
    OPEN  ir           0 of 2 items passed, 928 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row pte_top:levels: remove the row
    SIGNOFF FAIL pte_top (not signed off): 25 passed; failed: levels; open: ir, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record; not run: lvs

The levels row left the pending list. The slack check's worst setup at
SS is 0.0 ps at a scan lockup latch, which borrows, and its worst hold is
+10.2 ps at SS and +6.8 ps at FF. The ir check finds 2.50% VDD at
``u_port3``'s node, against 2.32% in T12. The slew misses are at the
repeaters' own inputs (172 of the 191 in the final stage's report), at 8
inputs of the pool and at 5 wire buffers::

    fail slew/func/SS: 191 pins over; worst far_repeater_288/A 0.4999 ns (at most 0.32),
      wire5487/A 0.4489 ns (at most 0.32)

The repeaters are not where the route stage put them. All 1,330 stand
between y = 15 and 35 um, beside the stations, so the net from the far
partition's pin to its first repeater runs the whole strip, about 200 um
(``far_repeater_288``: 197.6 um from ``u_port1/wr_data[197]``). The
route stage placed them at y = 151.0 and 89.3 um, as a session of the
repeater step alone on T14's tree showed. The hold repair and the far-input
hold cells then move every buffer on a far write net beside its load, and
since the net list follows the repeater chain, that moved the repeaters
too, down to the stations. T13's repeaters were moved the same way.
Commit 52b8c10 leaves the repeaters where they are put.

The own checks ran on the final netlists of P20 and T14. Scan shift
passes all 8 chains at both levels, the layout match and the four-state
check pass, and flat timing fails on hold alone::

    func   SS     all                 0.0      -1.5  u_station0/noc_wr_valid$_SDFFE_PN0P_/D
    func   FF     all                81.6      -7.3  u_station1/wr_ready$_SDFFE_PP1P_/D
    shift  SS     all              4282.7     -32.0  u_reset_control/u_core_sync/first_stage$_DFF_PN0_/RESETN
    shift  FF     all              4505.6     -20.8  u_reset_control/u_core_sync/first_stage$_DFF_PN0_/RESETN

The idle-power check finds 43.7% of full load (43.86 mW against
100.49 mW at TT, against 43.3% on P15 and T12)::

    idle standard-cell power is 43.7% of full load (at most 15%)

The floor targets check passes utilization (52.8%), SLVT share (4.3% and
2.5%) and the summed VSS drop (2.82%), and fails the summed VDD drop::

    FAIL ir_VDD         partition 0.73% (per rail) + top 2.50% (per rail) = 3.23% (at most 3%)

4. Not checked
==============

Sign-off's lvs check was left out of the run above, since its process
outgrows the machine (a 'tool:' row). A run of lvs alone on T14's GDS
was ended by the kernel at 37.0 GB after about 18 minutes, beside another
top route of 12 GB. The first detailed route's two
markers were removed by the ECO's route, not by a change to the floorplan,
whose pin spacing at the clock ports stays as it was. All timing, IR and
power figures rest on the typical-only SRAM views and are estimates.
