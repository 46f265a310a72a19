.. ============================================================================
.. pte_port_rebuild.rst          Partition rebuilt from a clean checkout
.. ============================================================================

==============================================
Partition rebuilt from a clean checkout (P15)
==============================================

:Stages: pte_port-synth to pte_port-views (``make pte_port-back``)
:RTL commit: e2db345
:Flow commit: 89f2efa for the first attempt, 4b036bf for the second
:Threads: 4 through placement, 8 from the clock tree on

1. Cause
========

The build folders of runs P8, P12 and T5 did not outlast their machine, so
the partition was made again from a clean checkout with ``make
pte_port-back``. The first attempt did not reproduce P12. Since commit
7e5846d the functional SDC budgets the write outputs at 50 fF, and every
stage read it, so the partition was placed, clocked and routed at 50 fF
as in run P10. Run P12 had instead come from the route of run P8, made at
20 fF, and an ECO that sized the write drivers for 50 fF. The detailed
route of the first attempt stalled::

    [INFO DRT-0199]   Number of violations = 3651.
    [INFO DRT-0199]   Number of violations = 3453.
    ...
    [INFO DRT-0199]   Number of violations = 3005.

It was stopped after ten passes and 110 minutes, as P10 had been.

2. Fix
======

The flow now writes a placement SDC from the functional SDC with the
write outputs at 20 fF (``build/pte_port/pte_port.place.sdc``). Its
commands equal those of the SDC that run P8 read. Global placement,
placement, the clock tree and routing read it, and the ECO, the final
stage and the views read the 50 fF constraints. The make rule fails if
the load line it replaces is missing.

3. Result
=========

The second attempt reproduced runs P8 and P12 in every figure read.

==============================  ==============  ==============
Figure                          P8, P12         P15
==============================  ==============  ==============
Setup at global route, SS       -53.0 ps        -53.0 ps
Setup after repair, SS          -2.5 ps         -2.5 ps
Hold after repair, FF           9.2 ps          9.2 ps
Setup after routing, SS         -12.3 ps, 16    -12.3 ps, 16
Hold after routing, SS and FF   25.2, 3.5 ps    25.2, 3.5 ps
ECO cells resized               622             622
ECO buffers, hold buffers       3, 69           3, 69
ECO reroute, first pass         23,523          23,523
ECO reroute passes to 0         10              10
Final setup, SS                 -12.1 ps, 36    -12.1 ps, 36
Final setup TNS, SS             -117.7 ps       -117.7 ps
Final hold, FF                  -1.3 ps, 2      -1.3 ps, 2
Final slew pins                 0               0
Design area                     10,842 um2      10,842 um2
==============================  ==============  ==============

The route stage's detailed routing took 22 passes and 95.5 minutes at 8
threads, while a CI run shared the machine, and the ECO's reroute 50.2
minutes.

4. Sign-off
===========

The whole sign-off run on P15 is OPEN with 26 checks passed, rtl and slack
on the pending list. Its record check passed all 23 items, so every
figure equals the row that run P12 left in ``runs/signoff.csv``::

    OPEN  slack        33 of 36 items passed, 159 s
    OPEN  rtl          4 of 6 items passed, 964 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN pte_port (not signed off): 26 passed; open: rtl, slack

5. Own checks
=============

The scan-shift check passed all eight chains of the final netlist that
sign-off wrote (1,176 and 1,177 flops, the expected polarity, the pattern
out after exactly the chain's length). The four-state check passed on the
RTL. Flat timing, the floor targets and idle power need the top's final
netlist and were not run.

6. Not checked
==============

The comparison covers the figures above, not the databases bit for bit.
All figures rest on the typical-only SRAM views and are estimates.
