.. ============================================================================
.. budgets.rst                   Port budgets of the port partition
.. ============================================================================

==========================================
Mintaka-PTE partition port budgets
==========================================

The port partition ``pte_port`` is hardened once and timed alone, with a
delay at each of its pins that stands for the part of the path that lies in
the top. This datasheet derives those delays from the bus plan (design
specification, section 8) and from the top's own port budgets (design
specification, section 9). The functional constraints of the partition use
them as written, and the partition's sign-off configuration holds the
constraints to them.

1 Method
========

Every path that crosses the partition edge runs from a register to a
register within one ``clk`` cycle of 1176 ps, less the setup uncertainty of
35 ps. The top's share of such a path is estimated at the SS corner
(0.63 V, 100 C) from the kit's Liberty and the platform's per-micron wire
values. The partition's budget is that share taken 1.5 times, rounded up to
10 ps, because the wire lengths and repeater counts of the bus plan are
estimates until the top is laid out. For the MAC client, which has no
register in the top, the top's 470 ps external budget is added to its share.

Input budgets are set with ``set_input_delay -max`` and output budgets with
``set_output_delay -max``, both counted from the mean clock arrival at the
partition's registers. Every ``-min`` delay is 0, which leaves the hold
checks at the pins to the partition.

2 Path elements
===============

The elements of the top's shares are listed below. They are estimates at SS
and rest in part on the bus plan's wire lengths.

===========================================  ========  ===================================================
Element                                      Delay     Basis
===========================================  ========  ===================================================
Register clock to output                     55 ps     SDFHx2, LVT, SS, light load
Port or repeater buffer                      42 ps     BUFx4, LVT, SS, 10 fF
Two-input select                             27 ps     AO22x1, LVT, SS
Register setup                               30 ps     SDFHx2, LVT, SS
Far write bus wire                           12 ps     132 um of M7, 1.65 kOhm and 19 fF (bus plan)
Spine route to the far ports                 120 ps    250 um of M5 in three segments, two BUFx4 repeaters
Die-edge strip wire                          1 ps      about 10 um of M4 or M6
Pool sum and room compare                    350 ps    carry-save sum of seven terms, 16-bit add, compare
Clock alignment                              30 ps     port registers within 30 ps of the mean arrival
===========================================  ========  ===================================================

3 Budgets
=========

The budgets that result are listed below by interface. The share column is
the top's estimated share in ps, and the budget column is the delay set at
the partition pins.

=====================================  =====  ===========================================================  =====  ======
Partition ports                        Dir    Top's share                                                  Share  Budget
=====================================  =====  ===========================================================  =====  ======
``mac_rx_*``, ``mac_tx_ready``         in     470 external, port buffer, strip wire, clock alignment       73     580
``mac_tx_valid``, ``_sop``, ``_eop``,  out    470 external, port buffer, strip wire, clock alignment       73     580
``mac_tx_data``
``wr_ready``                           in     station register, its buffer, far bus, clock alignment       139    210
``wr_valid``, ``wr_addr``,             out    far bus, station select, station setup, clock alignment      99     150
``wr_data``, ``wr_be``
``pool_room``                          in     pool register, spine route, clock alignment                  205    310
``pool_debit``, ``pool_return``        out    spine route, pool sum and compare, setup, clock alignment     530    800
``reg_valid``, ``reg_write``,          in     router register, spine route, clock alignment                205    310
``reg_addr``, ``reg_wdata``
``rst_n``, ``port_id``                 in     spine register, spine route, clock alignment                 205    310
``scan_in``, ``scan_en``,              in     spine register, spine route, clock alignment                 205    310
``test_mode``
``reg_ack``, ``reg_rdata``,            out    spine route, router select of four ports, setup, alignment   207    310
``scan_out``
=====================================  =====  ===========================================================  =====  ======

The MAC budget of 580 ps is 470 ps plus 1.5 times 73 ps. Each other budget
is 1.5 times its share. The partition keeps at least 341 ps of every path,
on ``pool_debit`` and ``pool_return``, which leave output registers.

4 Drive and load
================

Every input is driven by a ``BUFx4_ASAP7_75t_L``, the top's port buffer and
repeater. Every output carries 10 fF, the top's load limit, except the write
request outputs (``wr_valid``, ``wr_addr``, ``wr_data``, ``wr_be``). The far
copies drive the write bus to the station with no repeater over the near
partition. The bus plan's 132 um of M7 come to 19 fF, but the top's global
route measured up to 49 fF on these nets, since many of them reach their
station through a strip or the spine. Those outputs therefore carry 50 fF.
A net that goes round gets one repeater in its strip or the spine, which
then drives the station side.

5 Scan shift mode
=================

In the scan shift mode ``clk`` runs at 10 ns and every input and output has
the top's shift budget of 3.0 ns. ``scan_en`` is one of those inputs, timed
against the shift clock at the partition and at the top, so that its paths
to the scan flops and to the clock gates' test enables are checked.
``test_mode`` is held at 1 in that mode. Both are held at 0 in the
functional mode.

6 Status
========

Every share above is an estimate from the bus plan, and the SRAM macros'
timing rests on a typical-only model. Flat timing of both levels with
extracted parasitics replaces the estimates once the top is routed. A
budget then changes only where that timing shows a share larger than the
one given here.
