.. ============================================================================
.. pte_top_route_repeaters_kept.rst  Far repeaters kept in place
.. ============================================================================

=============================================
Far repeaters kept in place (run T15)
=============================================

:Stages: top-finish from the floorplan, then sign-off with every check
         but lvs
:Start: views of partition run P20
:Flow commit: 52b8c10 to the detailed route, 8e77616's threshold swap
              after it, run in a separate work tree with its own build
              folder
:Threads: 4, the detailed router 8

1. Cause
========

Run T14 ended with 191 slew misses at SS, 172 of them at the inputs of the
far write repeaters. The hold stage had moved every repeater down beside
its station (record ``pte_top_route_p20_views.rst``), so the net from the
far partition's pin to the first repeater ran about 200 um.

2. Fix
======

The loops that move the far nets' hold cells beside their loads skip the
repeaters (commit 52b8c10). T15 is T14's flow with that change, on the
same views. Its clock-tree stage reports the same figures as T14's, line
for line, since the earlier stages and the thread count are the same.

3. Results
==========

At global route the repeaters stay where the route stage puts them::

    repeaters at y = 150 um (beside the near partition's top)    665
    repeaters at y = 90 um (level with its middle)               665

The table compares the two runs stage by stage.

===================================  ================  ================
Figure                               T14               T15
===================================  ================  ================
Slew pins at global route            11                2
Hold after the hold stage, SS / FF   +10.3 / +10.0     +10.1 / +10.0
First detailed route markers         2 (hclk)          2 (hclk)
Routed, setup / hold SS / hold FF    0.0 / +7.3 /      0.0 / -0.0 /
                                     +5.5              +3.3
Hold ECO endpoints                   75                127
Threshold swap, cells               70                32
Final setup at SS                    0.0 ps            0.0 ps
Final hold, SS / FF                  +10.2 / +9.0      +11.6 / +7.0
Slew pins at SS, sign-off            191               19
Slew pins at TT and FF, sign-off     101 and 66        2 and 0
Worst slew at SS, sign-off           499.9 ps          366.3 ps
Slew pins at repeater inputs         172               0
===================================  ================  ================

The ECO's route ended with no marker. Sign-off's electrical and slack
checks ran first on T15's final database with the views it was built on::

    OPEN  electrical   9 of 13 items passed, 94 s
      fail slew/func/SS: 19 pins over; worst u_station1/_4000_/A2 0.3663 ns (at most 0.32),
        far_hold12057/A 0.3661 ns (at most 0.32)
      fail slew/func/TT: 2 pins over; worst u_station1/_4000_/A2 0.3267 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 94 s

No repeater input is over the limit any more. Of the 19 pins, 13 are
inputs of cells in the pool (``u_occupancy_pool``), whose nets were not
traced, 4 are the station inputs of two far write nets and their hold
cells, and 2 are outputs in the register router.
The flow's final clock report counts 5,227 register clock pins against
T14's 5,219, the earliest at 388.9 ps at SS against a mean of 657.4 ps.
The two runs have the same registers and latches, and which eight pins
the report adds was not read. Sign-off's clocks check passes on T15.

The whole sign-off run but lvs, with ``--record``, then ended with only
pending items open::

    PASS  routing      6 of 6 items passed, 567 s
    OPEN  ir           0 of 2 items passed, 770 s
    PASS  clocks       16 of 16 items passed, 931 s
    PASS  mutants      2 of 2 items passed, 1575 s
    PASS  drc          3 of 3 items passed, 1623 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL pte_top (not signed off): 26 passed; open: ir, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record; not run: lvs

T15 is therefore the top's reference run. The ir check finds the same
2.50% VDD as T14, since the grid did not change.

Flat timing on the final netlists of P20 and T15 misses setup where T14
met it, on the far pool debit, and misses hold by less in the shift mode::

    func   SS     debit_return       -5.8     167.4  u_occupancy_pool/pool_free[8]$_SDFF_PP0_/D
    func   SS     all                -5.8      -3.6  u_station0/noc_wr_valid$_SDFFE_PN0P_/D
    shift  SS     all              4302.1     -24.8  u_reset_control/u_core_sync/first_stage$_DFF_PN0_/RESETN
    shift  FF     all              4527.0     -14.7  u_reset_control/u_core_sync/first_stage$_DFF_PN0_/RESETN

The threshold swap works on the views' timing, in which the pool debit
path met setup after 32 swaps. A flat session on T9 found that the views
take a sharp clock edge at the partition's pin, which starts the
partition's registers earlier than flat timing does. The flat path of
T15 was not read in a session.

4. Not checked
==============

T15 ran in a separate work tree with the testbench and sign-off
configurations of commit 52b8c10, before the epoch run joined them. Sign-off
left out lvs ('tool:'). On T15 scan shift passes all 8 chains at the
top, the layout match passes, idle power is 43.1% of full load (43.87 mW
against 101.88 mW at TT), and the floor
targets give the same figures as on T14 but an SLVT share of 2.3% at the
top. All timing, IR and power figures rest on the
typical-only SRAM views and are estimates.
