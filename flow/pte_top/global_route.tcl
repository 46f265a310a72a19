# ==============================================================================
# global_route.tcl               Top global route, repair and the route gate
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/back_settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/geometry.tcl
source $flow_dir/regions.tcl

set_thread_count $thread_count
read_db $build_dir/cts.odb
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_repair_dont_use

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Signals on M2 to M7, with M1 for pin access only. M8 and M9 carry the
# supply mesh alone, so the router's M8 has no capacity. The far write
# buses cross the near partitions on M7, the only signal layer over them.
set_routing_layers -signal $min_routing_layer-$router_top_layer \
  -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route and overflow
# ------------------------------------------------------------------------------

pin_access
tee -variable route_log [list global_route -allow_congestion -verbose \
  -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/route_congestion.rpt]

# The overflow is read from the router's final table before anything else.
proc total_overflow {log} {
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} { error "global_route: no overflow total found in its report" }
  return $overflow
}
set overflow [total_overflow $route_log]
write_guides $build_dir/route.guide

# Guides above M7 would leave the detailed router without a layer.
proc guides_above {path layer} {
  set count 0
  foreach line [split [read [open $path]] "\n"] {
    if {[lindex $line end] eq $layer} { incr count }
  }
  return $count
}

set handle [open $report_dir/route_overflow.txt w]
puts $handle [format "%-24s %10d" "overflow after route" $overflow]
puts $handle [format "%-24s %10d" "guides on $router_top_layer" [guides_above $build_dir/route.guide $router_top_layer]]
close $handle
if {$overflow > 0 || [guides_above $build_dir/route.guide $router_top_layer] > 0} {
  write_db $build_dir/grt.failed.odb
  puts "global_route: $overflow gcell overflows; see $report_dir/route_congestion.rpt"
  exit 1
}

# ------------------------------------------------------------------------------
# Repeaters on far write nets round the near partitions
# ------------------------------------------------------------------------------

# The router counts about three quarters of the M7 tracks over a near
# partition as taken and sends about 250 of each far bus's 626 nets down a
# strip or the spine, where at SS they reached up to 640 ps of slew against
# the 320 ps limit (run T12). Those nets get two repeaters there and are
# routed again.
global_route -start_incremental
set regions [lift_regions]
set repeaters [add_far_repeaters $build_dir/route.guide $far_repeater_cell]
global_connect
restore_regions $regions
legalize global_route
global_route -end_incremental
puts "global_route: $repeaters far write repeaters in the strips and the spine"
write_guides $build_dir/route.guide

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set before {}
foreach corner $repair_corners {
  dict set before $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Sign-off's extracted slews on long spine nets ran up to 14% over the
# global-route estimate (pool returns on M3, run T15), so repair works to a
# 20% margin.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
legalize global_route
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
set regions [lift_regions]
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
repair_hold $hold_margin_ps

lassign [add_far_input_hold_cells $far_hold_margin_ps] far_loads moved
puts "global_route: $far_loads far station inputs given a hold cell, $moved cells beside their loads"
restore_regions $regions
legalize global_route
tee -variable incremental_log [list global_route -end_incremental -verbose \
  -congestion_report_file $report_dir/route_congestion_repair.rpt]
check_placement -verbose

# ------------------------------------------------------------------------------
# Overflow gate and database
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
write_guides $build_dir/route.guide

set handle [open $report_dir/route_global_summary.txt w]
puts $handle [format "%-8s %12s %12s %12s %12s %12s" corner \
  "setup in" "hold in" "WNS ps" "TNS ps" "hold ps"]
foreach corner $repair_corners {
  lassign [dict get $before $corner] setup_in hold_in
  puts $handle [format "%-8s %12.1f %12.1f %12.1f %12.1f %12.1f" $corner $setup_in $hold_in \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts $handle [format "%-24s %10d" "overflow after repair" [total_overflow $incremental_log]]
puts $handle [format "%-24s %10d" instances [llength [$block getInsts]]]
close $handle
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $report_dir/route_global_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -digits 1 > $report_dir/route_global_hold_$corner.txt
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_global_electrical.txt

write_db $build_dir/grt.odb

if {[total_overflow $incremental_log] > 0 || [guides_above $build_dir/route.guide $router_top_layer] > 0} {
  puts "global_route: overflow or $router_top_layer guides after repair; detailed routing is not started"
  exit 1
}
