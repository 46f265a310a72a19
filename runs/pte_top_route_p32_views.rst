.. ============================================================================
.. pte_top_route_p32_views.rst   Top on the mended RTL with P32's views
.. ============================================================================

=====================================================
Top on the mended RTL with the partition's P32 views
=====================================================

:Run: T21
:Stages: top-place to top-finish (``make top-finish TOP_PARTITION_VIEWS=build/pte_port/views``)
:RTL commit: d39dc95
:Flow commit: 37b9bbb
:Partition views: run P32 (LEF equal to P33 to P35)
:Threads: 8

1. Purpose
==========

T21 is the first top run on the RTL of commits d0fdff3 and d39dc95 and on
the shift constraints that time ``scan_en`` (commit 65db8da). It was
started on P32's views while the partition's hold ECO was written, since
the hold ECO leaves the partition's LEF unchanged.

2. Results
==========

The figures below come from the flow's reports.

======================================  ==============
Figure                                  T21
======================================  ==============
Shift-mode hold before repair, SS       -604.1 ps
Shift-mode hold cells at the tree       537
Tree stage, setup and hold at SS        -6.4 ps, +11.3 ps
Global route overflow                   0
Detailed route markers                  0
Hold ECO cells, slew buffers            457, 223
Second slew round buffers               6
ECO routes, markers                     0, 0
Threshold swap                          90 cells
Final setup, SS                         0.0 ps (met)
Final hold, SS and FF                   +19.4 ps, +8.4 ps
Register clock skew, SS                 274.7 ps
======================================  ==============

The worst shift-mode hold path before repair ends at the register
crossing's request synchronizer::

    u_register_crossing/u_request_sync/first_stage$_DFF_P_/D   -604.146

With ``scan_en`` timed in the shift mode, the crossing's words and
toggles are timed between ``hclk`` and ``clk`` there as one clock, and the
``clk`` tree arrives about 600 ps after the ``hclk`` tree at SS. The hold
cells on those inputs are functional delay only in that mode's view.

3. Not checked
==============

The top's GDS of this run merged the partition's GDS of run P34, and
the partition's final layout is that of run P35, so the top's finish
stage must run again before a layout sign-off. The top has no whole
sign-off run on this RTL. The figures rest on the typical-only SRAM
views and are estimates.
