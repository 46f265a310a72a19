.. ============================================================================
.. pte_port_eco_reroute.rst      Partition ECO with a full reroute
.. ============================================================================

========================================
Partition ECO with a full reroute (P12)
========================================

:Stage: pte_port-eco (``flow/pte_port/eco.tcl``, ``eco_route.tcl``),
        then the final stage and the views
:Start: the routed database of run P8 (RTL e2db345) and its SPEF
:Flow commit: the commit of this record
:Threads: 8

1. Cause
========

Run P8's write drivers were sized for 20 fF, and at the top 1,123 far
station inputs broke the 320 ps slew limit (run T5). The ECO stage of run
P9 sized them for the 50 fF budget and repaired setup on the extracted
parasitics, but its incremental detailed route stopped three times on
DRT-1231 at pins of untouched cells, and each of its passes took as long
as a pass of a full route.

2. Fix
======

The ECO's route step now clears the wires of every signal net and routes
the repaired placement again from a fresh global route, with the route
stage's layers and adjustments. Repair is as in P9: 622 cells resized,
625 of them for slew on the write outputs, 3 buffers and 69 hold buffers
added (702 cells changed).

The fresh global route left 289 overflows in the south-west corner, where
the MAC RX pins, the first write pins and the hold buffers of the gated RX
register meet (design review I13). Run P8 also entered detailed routing
with congestion there. The detailed router cleared every marker in 10
passes and 48.7 minutes (22.1 GB)::

    [INFO DRT-0199]   Number of violations = 23523.
    [INFO DRT-0199]   Number of violations = 4250.
    ...
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

3. Result
=========

The final stage's report on the extracted parasitics is compared below with
run P8.

===============================  ============  ============
Figure                           P8            P12
===============================  ============  ============
Setup WNS at SS                  -12.3 ps      -12.1 ps
Setup TNS at SS                  -64.8 ps      -117.7 ps
Setup endpoints missing          16            36
Hold WNS at FF                   +3.5 ps       -1.3 ps (2)
Flow electrical report           8 slew pins   none
Write outputs budgeted at        20 fF         50 fF
Router markers                   0             0
Wire length                      488,182 um    490,966 um
===============================  ============  ============

The setup gain of the repair (-3.3 ps on the parasitics it repaired on)
was lost in the reroute: the worst path is again the RX announcement
sender through the announcement queue to the sender contexts' pick
counts, now with a buffer of fanout 53 in the announcement queue. The
two hold misses at FF are scan shift paths (``payload_data[74]`` to the
SI pin of ``payload_data[64]``), which the flow's report times with the
scan enable free.

4. Trials after P12
===================

Two further rounds were tried on this layout and not kept.

P13 repaired P12 on its extracted parasitics and routed only the 78
changed nets again. The incremental route finished in 25.6 minutes with
no marker and no DRT-1231, and hold came to +9.8 ps at FF, but setup fell
to -19.6 ps. The repair's log shows why its gains do not last::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
           0* | ... |  -12.093 | ... u_sender_context/g_sender[36].picks_left[1]
        final | ... |   -1.074 | ... u_sender_context/g_sender[36].picks_left[1]

The nets of the 8 resized gates lost their extracted parasitics and were
timed with no wire, so the repair's -1.1 ps was never real.

P14 repaired setup again on the fresh global route with 15 ps of margin,
for the detours that the detailed route adds (about 10 ps on the worst
paths in P8 and P12). The first legalization inside repair re-ran the
incremental global route on the corner that already had 289 overflows,
and the stage stopped::

    [ERROR GRT-0232] Routing congestion too high.

5. Sign-off
===========

The partition's sign-off run on P12 passed 24 checks and failed slack
(setup -12.1 ps at SS on 36 endpoints, hold -1.3 ps at FF on the 2 scan
paths in both modes), electrical (only because the pending rows of P8's
slew pins no longer matched a miss) and record (new figures, such as
power 45.1 mW against P8's 43.8 mW). rtl stays open. The pending rows
were brought up to date afterwards.

6. Not checked
==============

The flow's figures rest on its own extraction and the typical-only SRAM
views, and are estimates.
