# ==============================================================================
# shift_hold.tcl                 Scan shift hold repair after the tree
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/back_settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/geometry.tcl

set_thread_count $thread_count
read_db $build_dir/cts_tree.odb
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_repair_dont_use

set report_dir $build_dir/reports

# ------------------------------------------------------------------------------
# Hold of the chains
# ------------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, so the hold of the chains
# and of the scan enable is repaired in a session of its own with the shift
# constraints.
estimate_parasitics -placement
set handle [open $report_dir/cts_shift.txt w]
puts $handle [format "%-8s %-6s %10s %12s" round corner "hold ps" "hold TNS"]
foreach corner $repair_corners {
  puts $handle [format "%-8s %-6s %10.1f %12.1f" before $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

repair_hold $hold_margin_ps
legalize shift_hold
check_placement -verbose

estimate_parasitics -placement
foreach corner $repair_corners {
  puts $handle [format "%-8s %-6s %10.1f %12.1f" after $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $handle
foreach corner $repair_corners {
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -digits 1 > $report_dir/cts_shift_hold_$corner.txt
}

write_db $build_dir/cts.odb
