.. ============================================================================
.. pte_port_signoff_p39.rst      Partition signed off on the current RTL
.. ============================================================================

============================================
Partition signed off on the current RTL (P39)
============================================

:Stages: ``make pte_port-route``, then ``make pte_port-back``
:RTL commit: 0f5efc7
:Flow commit: b03d9cb
:Threads: 4 through placement, 8 from the clock tree on

1. Cause
========

Run P38 met timing on the current RTL, but parts of its timing ECO were
run by hand and its build folder was lost with the machine before the
final stage. P39 builds the partition again from synthesis with the
committed make flow alone, so that the signed-off database comes from
that flow.

The timing ECO's changed-net route stopped twice with DRT-1231 in P38,
each stop costing 20 to 40 minutes. The two pins it named are now listed
in ``flow/pte_port/eco_clear_pins.txt``, and their nets lose their wires
before the first attempt. The retry on DRT-1231 stays for any new pin.

2. Same result as P38
=====================

P39 repeated P38's figures at every stage. The timing ECO changed the
same 738 cells and routed its 1,777 nets in one attempt with no marker::

    rerouted for DRT-1231        net1261
    rerouted for DRT-1231        u_write_issuer/_01751_
    nets to route                      1777
    router violations                     0
    setup WNS ps after                -12.4

The threshold swap took the same 206 cells to SLVT in two rounds, and
the hold ECO added the same hold cell on
``u_write_issuer/g_queue[0].entry_data[28]$_DFF_P_/D``. The whole stage
sequence ran for about 2 h 7 min at these thread counts, the detailed
route for 45 minutes of it.

3. Sign-off
===========

The whole sign-off run (``signoff run signoff/pte_port.toml --record``)
ended with 27 checks passed in 53 minutes at 6 cores::

    PASS  slack        36 of 36 items passed, 789 s
    PASS  clocks       10 of 10 items passed, 1678 s
    PASS  mutants      2 of 2 items passed, 3197 s
    SIGNOFF PASS pte_port: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The sign-off figures are listed below.

==================================  ===============================
Figure                              P39
==================================  ===============================
Setup at SS                         +5.1 ps
Hold at SS, FF                      +11.0 ps, +8.3 ps
Worst signal slew (SS)              270.8 ps against 320 ps
Worst clock slew (TT)               41.9 ps against 60 ps
Port register skew (SS)             27.9 ps against 58.8 ps
IR drop, VDD and VSS                0.67% and 0.46% against 1%
Lines and branches covered          99.2% and 98.9%
Mutants, all and control            26 of 30, 19 of 20
Design area (flow report)           10,737 um2, 60% utilization
Power at TT (bench workload)        44.98 mW
==================================  ===============================

The mutant survivors are #7, #17, #28 and #30 of the draw and control
#103, the same numbers as in the mutant check of commit 6b1e9fe. Their
traces by hand were made on an earlier RTL and were not repeated here.

4. Before and after
===================

==================================  ==============  ==============
Figure                              P38             P39
==================================  ==============  ==============
Route, setup at SS                  -39.7 ps, 86    -39.7 ps, 86
ECO route attempts                  3               1
ECO route, setup at SS              -12.4 ps, 55    -12.4 ps, 55
After the swap, setup at SS         +5.1 ps         +5.1 ps
After the hold ECO, hold at FF      +8.3 ps         +8.3 ps
Final stage and views               not run         written
Sign-off                            not run         SIGNOFF PASS
==================================  ==============  ==============

5. Not checked
==============

Flat timing and the other own checks need the top's final netlist and
did not run with this record. All timing, IR and power figures rest on
the typical-only SRAM views and are estimates.
