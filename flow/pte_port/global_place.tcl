# ==============================================================================
# global_place.tcl              Timing-driven global placement of the partition
# ==============================================================================

source $::env(FLOW_DIR)/pte_port/views.tcl
set build_dir $::env(PORT_BUILD)

read_db $build_dir/3_scan.odb
source $::env(FLOW_DIR)/pte_port/settings.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# No clock tree yet, so at_mean_arrival gives the ideal clock. The tree stage
# sets ::clock_tree_built to 1 and reads the SDC again before timing repair.
set ::clock_tree_built 0
read_sdc $::env(FUNC_SDC)

# The flow leaves scan_en and test_mode free, where sign-off's functional
# mode holds them by case analysis, so that the scan enable net is buffered
# and the shift paths are timed and repaired with the functional ones.
unset_case_analysis [get_ports {scan_en test_mode}]

# The scan enable has the whole 10 ns shift cycle to settle, which the shift
# mode times, so its setup is left out here. Its hold budget is the same in
# both modes and stays timed.
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement \
    -timing_driven \
    -routability_driven \
    -density $::env(PORT_PLACE_DENSITY) \
    -pad_left 1 \
    -pad_right 1

# Timing-driven repair adds buffers, which join the supplies here.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/4_1_global.odb
