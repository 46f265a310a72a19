# ==============================================================================
# back_settings.tcl              Clock tree and routing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the trunks run on M5
# at 19, so the tree is built against M5.
set clock_wire_layer    M5
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx12_ASAP7_75t_L

# The register tree spans the spine, the pool and the strip's ungated
# flops. Buffers every 50 um are placed while the tree is balanced, so that
# the long branches are not buffered again after it.
set clock_buffer_distance_um 50

# Scan lockup latch cell, as the stitching places it, and the buffer that
# clocks the latches after each partition from its clock pin
set lockup_cell         DLLx1_ASAP7_75t_L
set lockup_clock_buffer BUFx4_ASAP7_75t_L

# Skew and insertion at SS that the stage accepts, over the top's own
# registers and the partitions' clock pins taken with their insertion delay.
# The top's registers wait for the partitions' insertion, which their views
# give late-derated, so the top's own tree adds about 300 ps to it. On the
# views of partition run P12 (313.4 ps at SS) the top's mean came to
# 710 ps, hence 720.
set skew_target_ps      140
set insertion_target_ps 720

# Slew at the partitions' clock pins that the stage accepts at SS. The
# partition's views give its insertion delay as one figure, for any slew.
set partition_clock_slew_ps 150

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set repair_corners      {SS FF}
set setup_margin_ps     10
set hold_margin_ps      10

# Each far write input short of this margin gets a hold cell of its own. The
# detailed route moved the far write bits' hold by up to 20 ps from the
# global route's estimate (run T6), and those paths keep over 120 ps of
# setup, so the margin is wider than the general one.
set far_hold_margin_ps  30

# Every scan flop's scan-data pin keeps its hold check in functional mode,
# so each link of the chains needs its hold met at both corners. The hold
# buffers may take up to this share of the instances, and the kit's hold
# cells, which the general repair bars, serve here.
set hold_buffer_percent 40
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# M1 holds only pins, and M8 and M9 only the supply mesh.
set min_clock_layer     M4
# Detailed routing is most of the top's run time, so it takes 8 threads,
# and its results repeat at that count.
set route_threads       8

# The global router blocks its own top layer over a macro wherever the
# layer below is obstructed, as M6 is over the partitions. Its range
# therefore ends one layer above the top's signal layers, on M8 with no
# capacity, so that M7 keeps its tracks over the partitions.
set router_top_layer    M8

# Capacity held back on each layer. M6 carries half of the MAC pins across
# the 8 um strips, so it keeps more of its tracks. The router already counts
# about two thirds of the M7 tracks over the partitions as taken, since its
# default via is wide, and the 626 far write nets of a column need 4.6
# tracks a micron there, so M7 keeps all that is left. The detailed router
# sees about 1,850 free M7 tracks over each near partition.
set route_adjustments {
  M2  0.25
  M3  0.25
  M4  0.25
  M5  0.25
  M6  0.10
  M7  0.00
  M8  1.00
}

# Repeater of a far write net that goes round its near partition
set far_repeater_cell   BUFx4_ASAP7_75t_L

# Overflow that the router's extra rounds have not removed by then stays,
# and the stage stops on it with the congestion report and map. On the
# final views of run P39 the top's M6 overflow in the west strips took 17
# rounds to clear, and 217 gcells were left after 15.
set route_congestion_iterations 30

# The SLVT cells sit on rows of their own implant, which take the SLVT
# fillers.
set filler_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Detailed routing starts only with no overflow and setup and hold within
# these of met at global route. Hold at global route was -5.8 ps on one far
# station input and +6.5 ps on the next, and detailed routing moves such an
# endpoint by more than that.
set route_setup_gate_ps -30
set route_hold_gate_ps  -10
