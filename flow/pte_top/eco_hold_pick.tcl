# ==============================================================================
# eco_hold_pick.tcl              Hold endpoints of the routed top
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/back_settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/geometry.tcl

set_thread_count $thread_count
read_db $::env(ECO_IN)
puts "eco_hold_pick: [rename_clashing_nets] nets renamed apart from their cells"
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

# Read back at each corner, as in the final stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_hold_pick.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/eco_hold_pick.spef
}

# ------------------------------------------------------------------------------
# Endpoints short of the hold margin
# ------------------------------------------------------------------------------

# Path ends are read out before any other timing query, which frees them.
set candidates {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin_ps] {
  set pin [get_property $path endpoint]
  lappend candidates [list $pin [get_property $path slack]]
}

set hold_cell_room [expr {40 + $setup_margin_ps}]
set picked   0
set no_room  0
set handle [open $::env(ECO_LIST) w]
foreach candidate $candidates {
  lassign $candidate pin slack
  if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
  set setup [get_property $pin slack_max]
  if {$setup < $hold_cell_room} {
    incr no_room
    puts "eco_hold_pick: [get_full_name $pin] left, hold [format %.1f $slack] ps with setup [format %.1f $setup] ps"
    continue
  }
  puts $handle [format "%-64s %8.1f %8.1f" [get_full_name $pin] $slack $setup]
  incr picked
}
close $handle

set handle [open $report_dir/eco_hold_pick.txt w]
puts $handle [format "%-8s %10s %10s" corner "WNS ps" "hold ps"]
foreach corner $repair_corners {
  puts $handle [format "%-8s %10.1f %10.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $handle [format "%-28s %10d" "endpoints picked" $picked]
puts $handle [format "%-28s %10d" "endpoints without room" $no_room]
close $handle
puts "eco_hold_pick: $picked endpoints under $hold_margin_ps ps picked, $no_room without setup room"
