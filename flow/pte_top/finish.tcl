# ==============================================================================
# finish.tcl                     Final top database, DEF, netlist and reports
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/back_settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/geometry.tcl

set_thread_count $thread_count
read_db $build_dir/vt.odb
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------

puts "finish: [rename_clashing_nets] nets renamed apart from their cells"

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Final reports on extracted parasitics
# ------------------------------------------------------------------------------

# With two corners loaded, extraction alone left the slow corner's timing
# 50 ps off sign-off's on the far write bits' hold (the partitions' clock
# pins at 143.8 ps against 285.4 ps), so the SPEF is read back at each
# corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
write_clock_report $report_dir/final_clock.txt $repair_corners

set handle [open $report_dir/final_summary.txt w]
puts $handle [format "%-8s %10s %12s %10s %12s" corner "WNS ps" "TNS ps" "hold ps" "hold TNS"]
foreach corner $repair_corners {
  puts $handle [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $handle [format "%-24s %10d" instances [llength [$block getInsts]]]
close $handle
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $report_dir/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -digits 1 > $report_dir/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
