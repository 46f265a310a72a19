# ==============================================================================
# pte_top.shift.sdc              Top-level scan shift mode constraints
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clocks from one source in shift, so they are timed
# together and the chains may pass between them.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is left free and timed against the shift clock with the shift
# budget, like the scan inputs. The functional paths are then timed here
# too, at the 10 ns shift period.
# Resets come straight from the pins past their synchronizers in test.
set_case_analysis 1 [get_ports test_mode]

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

# Core clock ports, resets and scan
set core_inputs  [get_ports -filter "direction == input" {mac* noc* occ* scan_in* scan_en rst_n}]
set core_outputs [get_ports -filter "direction == output" {mac* noc* occ* scan_out*}]
set_input_delay  {*}$core_edge -max 3000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# AHB-Lite target and fabric reset
set ahb_inputs  [get_ports -filter "direction == input"  {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric_edge -max 3000 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0    $ahb_inputs
set_output_delay {*}$fabric_edge -max 3000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs
