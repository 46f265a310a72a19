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

# ------------------------------------------------------------------------------
# Nets of the slew rounds
# ------------------------------------------------------------------------------

# Every net on either side of a buffer that the ECO's slew rounds placed is
# listed with its worst load slew at the slow corner, so that a round which
# moves a slow load to another net shows there.
proc worst_load_slew {net} {
  set worst 0.0
  set worst_pin ""
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $load slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $load]
    }
  }
  return [list $worst $worst_pin]
}

set handle [open $report_dir/final_slew_buffers.txt w]
puts $handle [format "%-28s %-22s %-5s %6s %9s  %s" buffer master side loads "slew ps" "worst load"]
set buffers 0
set worst_all 0.0
set names {}
foreach inst [get_cells eco_slew_*] {
  lappend names [get_full_name $inst]
}
foreach name [lsort -dictionary $names] {
  set inst   [get_cells $name]
  set master [get_name [get_lib_cells -of_objects $inst]]
  foreach side {A Y} {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "lib_pin_name==$side"]]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    lassign [worst_load_slew $net] slew pin
    set worst_all [expr {max($worst_all, $slew)}]
    puts $handle [format "%-28s %-22s %-5s %6d %9.1f  %s" [get_full_name $inst] $master \
      [expr {$side eq "A" ? "input" : "output"}] $loads $slew $pin]
  }
  incr buffers
}
puts $handle [format "%-28s %10d" "slew buffers" $buffers]
puts $handle [format "%-28s %10.1f" "worst load slew ps" $worst_all]
close $handle
puts "finish: $buffers slew buffers listed, worst load slew [format %.1f $worst_all] ps"
