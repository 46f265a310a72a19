# ==============================================================================
# pte_top.func.sdc               Top-level functional mode constraints
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 1176 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan flops take their functional data in this mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, so their test bypass is off.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way
# wherever they stand in the netlist being timed (flat timing).
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# MAC client
set mac_inputs  [get_ports -filter "direction == input"  mac*]
set mac_outputs [get_ports -filter "direction == output" mac*]
set_input_delay  {*}$core_edge -max 470 $mac_inputs
set_input_delay  {*}$core_edge -min 0   $mac_inputs
set_output_delay {*}$core_edge -max 470 $mac_outputs
set_output_delay {*}$core_edge -min 0   $mac_outputs

# NoC write ports and occupancy credits
set noc_inputs  [get_ports -filter "direction == input"  {noc* occ*}]
set noc_outputs [get_ports -filter "direction == output" {noc* occ*}]
set_input_delay  {*}$core_edge -max 590 $noc_inputs
set_input_delay  {*}$core_edge -min 0   $noc_inputs
set_output_delay {*}$core_edge -max 590 $noc_outputs
set_output_delay {*}$core_edge -min 0   $noc_outputs

# AHB-Lite target
set ahb_inputs  [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric_edge -max 900 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0   $ahb_inputs
set_output_delay {*}$fabric_edge -max 900 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0   $ahb_outputs

# Scan ports, half the period of their clock. Every chain starts in the
# fabric domain, so the scan inputs are timed against hclk.
set_input_delay  {*}$fabric_edge -max 1000 [get_ports scan_in*]
set_input_delay  {*}$fabric_edge -min 0   [get_ports scan_in*]
set_output_delay {*}$core_edge -max 588 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and hresetn clear their reset synchronizers at once and are released
# through them, so they have no clock. hresetn holds the AHB target in reset
# at once, and rst_n reaches the core through its reset registers at the
# second clk edge. One core period bounds their arrival at the synchronizers
# so that both domains see a reset within one cycle.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Hold is not checked from an asynchronous reset input, whose release is
# retimed by the synchronizer.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ------------------------------------------------------------------------------
# Register crossing between hclk and clk
# ------------------------------------------------------------------------------

# The request and acknowledge toggles cross through two-flop synchronizers,
# and address, write data and read data are held stable while a toggle is in
# flight. One core period bounds every path between the clocks, so the held
# words settle before the toggle leaves its synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
# The synchronizers retime each toggle, so hold is not checked across the
# asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
