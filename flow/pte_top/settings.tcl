# ==============================================================================
# settings.tcl                   Top-level flow settings by stage
# ==============================================================================

set design_name        pte_top
set partition_master   pte_port
set thread_count       8
set build_dir          build/pte_top
set flow_dir           flow/pte_top
set func_sdc           constraints/pte_top.func.sdc
set shift_sdc          constraints/pte_top.shift.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir        $platform_dir/lib/NLDM
set vt_flavours        {L SL}
set site_name          asap7sc7p5t
set tap_cell           TAPCELL_ASAP7_75t_L
set port_buffer_cell   BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Partitions stacked in two columns around the spine
set partition_places {
  u_port0  west  near  R0
  u_port1  west  far   R0
  u_port2  east  near  MY
  u_port3  east  far   MY
}

# Plain channel between the near and far partition of a column. The far
# partition's south edge is moved up by less than one pin grid step above
# this, so that its M4 and M6 pins stay on the top's tracks.
set channel_um          10.0
set channel_max_um      12.0

# Placement keep-out around every partition
set keep_out_um         2.16

# Standard-cell utilization that sizes the spine and the strips
set region_utilization  0.40
set strip_min_um        8.0
set spine_min_um        16.0
set south_min_um        16.0
set north_margin_um     4.32
set core_margin_um      1.08

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Die edge of each port group. macN belongs to u_portN and faces its
# partition's outer edge. The south edge runs west to east in this order.
set pin_sides {
  mac0_*     west
  mac1_*     west
  mac2_*     east
  mac3_*     east
  noc1_*     south
  noc0_*     south
  occ_*      south
  noc2_*     south
  noc3_*     south
  ahb_*      north
  clk        north
  hclk       north
  rst_n      north
  hresetn    north
  scan_*     north
  test_mode  north
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}

# South strip groups of the NoC and credit pins. The two NoC ports of a
# column share its span, bit beside bit under their partitions' write pins.
set south_pin_groups {
  noc1_*     west
  noc0_*     west
  occ_*      occ
  noc2_*     east
  noc3_*     east
}

# Spine cells in the south strip, by instance name
set south_strip_cells {
  west  u_station1
  west  u_station0
  occ   u_occupancy_pool
  east  u_station2
  east  u_station3
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set min_routing_layer   M2
set max_routing_layer   M7
set max_supply_layer    M9

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Cut pitches keep the V6 and V8 arrays within the deck's spacing rules.
set cut_pitch_m6_m7     {0.34 0.08}
set cut_pitch_m8_m9     0.114
set m5_strap_um         {0.12  0.072 2.16 1.50}
set m7_strap_um         {0.544 10.8}
set m7_strap_spacing_um 0.544
set m8_strap_um         {1.6   7.2}
set m9_strap_um         {1.6   7.2}
set bump_pitch_um       40
set bump_size_um        16
set ir_limit_pct        2.0

# Each partition draws its SRAMs' 10 mW (2 x 3.0 mW and 2 x 2.0 mW, the
# specification's estimates) and about 15 mW of standard cells, an estimate
# until its own power run gives the figure.
set partition_power_mw  25.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density       0.60
set setup_target_ps     -59
