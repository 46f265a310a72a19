# ==============================================================================
# pte_port.func.sdc             Port partition, functional mode (ps, fF)
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock clk (850 MHz core)
# ------------------------------------------------------------------------------

create_clock -name clk -period 1176 [get_ports clk]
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

# Functional mode holds scan shift off: every scan flop takes D and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds the test bypasses off.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The far copies drive the write bus to the station with no repeater. The
# bus plan gives 132 um of M7 (19 fF), but the top's global route measured
# up to 49 fF on these nets, since most of them reach the station through a
# strip, so the outputs carry 50 fF.
set noc_outputs [get_ports {wr_valid wr_addr[*] wr_data[*] wr_be[*]}]
set_load 50 $noc_outputs

# ------------------------------------------------------------------------------
# Port budgets (derived in the partition budget datasheet)
# ------------------------------------------------------------------------------

# Each budget is the top's share of a path that crosses the partition edge,
# estimated at SS and taken 1.5 times, plus the MAC's own 470 ps at the top.

set outside [at_mean_arrival clk]

# MAC client: top pin budget of 470 ps plus the top's port buffer, strip
# wire and clock alignment
set mac_inputs  [get_ports {mac_rx_valid mac_rx_sop mac_rx_eop mac_rx_error mac_rx_empty[*] mac_rx_data[*] mac_tx_ready}]
set mac_outputs [get_ports {mac_tx_valid mac_tx_sop mac_tx_eop mac_tx_data[*]}]
set_input_delay  {*}$outside -max 580 $mac_inputs
set_input_delay  {*}$outside -min 0   $mac_inputs
set_output_delay {*}$outside -max 580 $mac_outputs
set_output_delay {*}$outside -min 0   $mac_outputs

# NoC write port: the spine station register sits between these pins and
# the top's NoC pins
set noc_inputs [get_ports wr_ready]
set_input_delay  {*}$outside -max 210 $noc_inputs
set_input_delay  {*}$outside -min 0   $noc_inputs
set_output_delay {*}$outside -max 150 $noc_outputs
set_output_delay {*}$outside -min 0   $noc_outputs

# Occupancy pool: the pool register adds the four ports' debits and returns
# before its room compare
set pool_inputs  [get_ports pool_room]
set pool_outputs [get_ports {pool_debit pool_return[*]}]
set_input_delay  {*}$outside -max 310 $pool_inputs
set_input_delay  {*}$outside -min 0   $pool_inputs
set_output_delay {*}$outside -max 800 $pool_outputs
set_output_delay {*}$outside -min 0   $pool_outputs

# Register bus, reset, strap and scan from spine registers
set spine_inputs  [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*] rst_n port_id[*] scan_in[*] scan_en test_mode}]
set spine_outputs [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
set_input_delay  {*}$outside -max 310 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 310 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs
