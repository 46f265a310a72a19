.. ============================================================================
.. README.rst                    Table of implementation runs
.. ============================================================================

===============================
Mintaka-PTE implementation runs
===============================

1 Runs
======

Each run of the flow that decided something is listed below, with the stage
it reached and its figures at that stage. Slack is at the SS corner (0.63 V,
100 C) with 5% OCV and 35 ps setup uncertainty. Runs before the clock tree
use ideal clocks. Area is the design area that OpenROAD reports (standard
cells and macros). RTL names a commit, or a draft between two commits where
the run was made on RTL that was not committed in that form. All figures
rest on the typical-only SRAM views and are estimates.

===  ========  ==============  ============  ========  ===========  =======  ========  =====  ==========  ========
Run  Level     RTL             Stage         WNS ps    TNS ps       Hold ps  Overflow  DRC    Area um2    Record
===  ========  ==============  ============  ========  ===========  =======  ========  =====  ==========  ========
P1   pte_port  draft before    place         -1420.3   not kept     7.5      n/a       n/a    10,288      P-A
                c4b689c
P2   pte_port  draft before    place         -189.4    -38,267.7    8.1      n/a       n/a    not kept    P-A
                c4b689c
P3   pte_port  draft before    place         -40.4     -421.2       8.1      n/a       n/a    not kept    P-A
                c4b689c
P4   pte_port  c4b689c         place         -114.2    -4,681.3     7.8      n/a       n/a    10,270      P-B
P5   pte_port  draft before    place         -64.1     -3,772.8     7.8      n/a       n/a    not kept    P-B
                e76376c
P6   pte_port  e76376c         place         +9.3      0            7.5      n/a       n/a    9,871       P-B
T1   pte_top   draft before    place         +66.6     0            not      n/a       n/a    not kept    T-A
                c4b689c                                             kept
T2   pte_top   cc240d9         place         +130.4    0            not      n/a       n/a    not kept    T-B
                                                                    kept
P7   pte_port  draft before    sign-off      -39.0     -3,128.0     3.6      0         0      not kept    P-F
                e76376c
P8   pte_port  e2db345         sign-off      -12.3     -64.8        3.5      0         0      10,825      P-G
T3   pte_top   19f0fb0         global route  +10.0     0            -1.4     0         n/a    not kept    T-F
P9   pte_port  e2db345         ECO repair    -3.3      -6.5         +10.0    n/a       n/a    not kept    P-H
T4   pte_top   e2db345         sign-off      +238.2    0            -6.7     0         0      not kept    T-G
P10  pte_port  e2db345         global route  -22.6     -422.6       +2.0     0         n/a    not kept    P-I
T5   pte_top   e2db345         sign-off      -9.6      -94.9        -9.6     0         0      not kept    T-H
P12  pte_port  e2db345         sign-off      -12.1     -117.7       -1.3     289       0      10,842      P-J
P13  pte_port  e2db345         ECO route     -19.6     -268.2       +9.8     n/a       0      not kept    P-J
P14  pte_port  e2db345         ECO global    stopped   n/a          n/a      289       n/a    not kept    P-J
                               route
T6   pte_top   e2db345         sign-off in   -3.7      -3.7         -43.8    n/a       n/a    not kept    T-I
                               parts
T7   pte_top   e2db345         place, mesh   n/a       n/a          n/a      n/a       n/a    not kept    T-J
                               trial
P15  pte_port  e2db345         final         -12.1     -117.7       -1.3     289       0      10,842      P-K
T8   pte_top   e2db345         global route  0.0 at    n/a          -45.0    0         n/a    not kept    T-K
                               stopped       the tree
T9   pte_top   e2db345         sign-off in   0.0       0            -6.7     0         0      77,043      T-L
                               parts
T10  pte_top   e2db345         global route  -0.9      n/a          -18.8    0         n/a    not kept    T-L
                               stopped
T11  pte_top   e2db345         global route  -0.9      n/a          -5.6     0         n/a    not kept    T-M
                               stopped
T12  pte_top   e2db345         sign-off in   0.0       0            +6.2     0         0      77,053      T-M
                               parts
P16  pte_port  e74ae73         detailed      -19.0     -794.7       +4.9     0         0      not kept    P-L
                               route
P17  pte_port  8621a42         global route  -9.2      -39.8        +9.4     0         n/a    not kept    P-L
P18  pte_port  8065775         sign-off      -1.4      -1.4         +7.4     0         0      10,869      P-L
P19  pte_port  8ce2e10, not    global route  -22.1     -997.8       +3.3     0         n/a    not kept    P-L
                kept
P20  pte_port  8065775         sign-off      +7.6      0            +7.4     0         0      10,869      P-L
                               PASS
T13  pte_top   e2db345, P15    electrical    0.0       0            +7.1     0         0      not kept    T-N
                views           and slack
T14  pte_top   8065775, P20    sign-off      0.0       0            +6.8     0         0      77,161      T-O
                views           without lvs
T15  pte_top   8065775, P20    sign-off      0.0       0            +7.1     0         0      77,202      T-P
                views           without lvs
T16  pte_top   8065775, P20    sign-off      0.0       0            +9.1     0         0      77,396      T-Q
                views           without lvs
T17  pte_top   8065775, P20    global route  n/a       n/a          n/a      210       n/a    not kept    T-R
                views           stopped,
                                first start
T17  pte_top   8065775, P20    sign-off      0.0       0            +8.2     0         0      77,284      T-R
                views           without lvs
T18  pte_top   8065775, P20    ECO and       0.0       0            +8.9     0         0      not kept    T-R
                views           final, flow
                                reports
T19  pte_top   8065775, P20    sign-off      0.0       0            +7.8     0         0      77,508      T-S
                views           without lvs
P31  pte_port  d0fdff3         place,        +4.5      0            +7.7     n/a       n/a    not kept    P-M
                               first start
P31  pte_port  d39dc95         detailed      -0.0 at   -0.0         +6.3     0         5,463  not kept    P-M
                               route         global
                               stopped       route
P32  pte_port  d39dc95         final         +8.6      0            -16.3    0         0      10,702      P-N
                               (flow 34b83b2)
P33  pte_port  d39dc95         sign-off,     +8.8      0            +7.6     0         0      10,703      P-O
                               fails clocks
P34  pte_port  d39dc95         final         +8.8      0            +7.5     0         0      10,703      P-O
P35  pte_port  d39dc95         final         +8.8      0            +7.6     0         0      10,703      P-O
T21  pte_top   d39dc95, P32    final         0.0       0            +8.4     0         0      not read    T-T
                views
P36  pte_port  87c662d         place,        -162.7    -10,300.5    not      n/a       n/a    10,132      P-P
                               stopped                             kept
P37  pte_port  0f5efc7         detailed      -39.7     -986.5       +2.7     0         0      10,716      P-P
                               route
P38  pte_port  0f5efc7         detailed      -39.7     -986.5       +2.7     0         0      10,716      P-Q
                (flow          route
                a52ed6f)
P38  pte_port  0f5efc7         timing ECO,   -12.4     -267.6       +7.5     0         0      not read    P-Q
                (flow          changed nets
                a52ed6f)       routed
P38  pte_port  0f5efc7         threshold     +5.1      0            +7.5     0         0      not read    P-Q
                (flow          swap
                a52ed6f)
P38  pte_port  0f5efc7         hold ECO      +5.1      0            +8.3     0         0      not read    P-Q
                (flow
                ad5b33b)
P39  pte_port  0f5efc7         sign-off      +5.1      0            +8.3     0         0      10,737      P-R
                (flow
                b03d9cb)
T22  pte_top   0f5efc7, P39    global route  0.0       0            +22.9    0         n/a    not read    T-U
                route views    (trial)
T23  pte_top   0f5efc7, P39    final         0.0       0            +7.0     0         0      not read    T-U
                views
P40  pte_port  0f5efc7         final, views  +5.1      0            +8.3     0         0      not read    T-V
                (flow
                41c3558)
T24  pte_top   0f5efc7, P39    final,        0.0       0            +7.9     0         0      not read    T-V
                views           electrical
                                and slack
===  ========  ==============  ============  ========  ===========  =======  ========  =====  ==========  ========

2 Records
=========

The records below give cause, fix and figures of the runs that decided
something.

======  =========================================
Record  File
======  =========================================
P-A     ``pte_port_place_queue_chain.rst``
P-B     ``pte_port_place_restructure.rst``
T-A     ``pte_top_place_first.rst``
T-B     this table (CI run in a fresh clone, partition views from
        its global placement)
P-C     ``pte_port_cts_573a612.rst``
P-D     ``pte_port_route_573a612.rst``
P-E     ``pte_port_cts_2af0037.rst``
T-C     ``pte_top_cts_placed_abstract.rst``
T-D     ``pte_top_cts_balance.rst``
T-E     ``pte_top_route_far_bus_repeaters.rst``
P-F     ``pte_port_route_2af0037.rst``
P-G     ``pte_port_route_e2db345.rst``
T-F     ``pte_top_route_m7_capacity.rst``
P-H     ``pte_port_eco_7e5846d.rst``
T-G     ``pte_top_route_7e5846d.rst``
P-I     ``pte_port_route_50ff.rst``
T-H     ``pte_top_route_straight_buses.rst``
P-J     ``pte_port_eco_reroute.rst``
T-I     ``pte_top_eco_full_route.rst``
T-J     ``pte_top_place_mesh.rst``
P-K     ``pte_port_rebuild.rst``
T-K     ``pte_top_route_p15.rst``
T-L     ``pte_top_route_hold.rst``
T-M     ``pte_top_eco_hold.rst``
P-L     ``pte_port_route_announce.rst``
T-N     ``pte_top_route_far_repeaters.rst``
T-O     ``pte_top_route_p20_views.rst``
T-P     ``pte_top_route_repeaters_kept.rst``
T-Q     ``pte_top_route_grid_centred.rst``
T-R     ``pte_top_route_input_slew.rst``
T-S     ``pte_top_eco_second_slew.rst``
P-M     ``pte_port_route_fault_mends.rst``
P-N     ``pte_port_route_scan_order.rst``
P-O     ``pte_port_hold_eco.rst``
T-T     ``pte_top_route_p32_views.rst``
P-P     ``pte_port_route_same_halt.rst``
P-Q     ``pte_port_eco_changed_nets.rst``
P-R     ``pte_port_signoff_p39.rst``
T-U     ``pte_top_route_p39_views.rst``
T-V     ``pte_top_eco_slew_copy.rst``
======  =========================================
