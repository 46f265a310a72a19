# ==============================================================================
# pte_port.shift.sdc            Port partition, scan shift mode (ps, fF)
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock clk (100 MHz scan shift)
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate of
# the standard cells at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is left free, so that its paths to the scan flops and clock gates
# are timed against the shift clock with the shift budget of every input.
# The functional paths are then timed here too, with the same hold as in
# the functional mode.

# Shift mode holds test_mode high, as the tester does for the whole scan
# session, so that test bypasses are in the state that shift sees.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Same far write bus load as in functional mode
set_load 50 [get_ports {wr_valid wr_addr[*] wr_data[*] wr_be[*]}]

# ------------------------------------------------------------------------------
# Port budgets (the top's shift budget at every pin)
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$outside -max 3000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0    $outputs
