# ==============================================================================
# route_hold.tcl                 Top hold repair on the global route
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/back_settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/geometry.tcl
source $flow_dir/regions.tcl

set_thread_count $thread_count
read_db $build_dir/grt.odb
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

# The design is routed globally again in this session. Repair inside an
# incremental route on routes read from the database stopped with an
# inconsistent parasitics state (EST-0104).
set_routing_layers -signal $min_routing_layer-$router_top_layer \
  -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
estimate_parasitics -global_routing

set before {}
foreach corner $repair_corners {
  dict set before $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------------------
# Far station inputs
# ------------------------------------------------------------------------------

set hold_cell_count 0


# A far write bit reaches its station register over M7 in about 25 ps at
# SS, while the tree stage's estimate on the platform's wire model gave
# over 60 ps, so the tree stage leaves these inputs short of hold. Each
# station register that a far write net still reaches directly gets one
# slow hold cell beside it, made here by database edits. Whether or not
# its hold is met now, since a far net's hold moved by up to 40 ps between
# two global routes of the same placement. Repair's own
# insertion reads timing after each cell, and on the global route that
# reroutes the design once per cell (55 minutes for the whole top).
# The cell is kept off inputs with too little setup to give. HB4xp67
# takes about 75 ps at SS behind a far net's slew.
set far_cell           [lindex $hold_cells end]
set far_cell_delay_ps  80
set far_setup_room     [expr {$far_cell_delay_ps + $setup_margin_ps}]
set far_master      [[ord::get_db] findMaster $far_cell]

set loads   {}
set no_room 0
foreach net [far_write_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==[[$iterm getMTerm] getName]"]
    if {[get_property $pin slack_max] < $far_setup_room} {
      incr no_room
      continue
    }
    lappend loads $iterm
  }
}

global_route -start_incremental
set added 0
foreach iterm $loads {
  add_hold_cell $iterm $far_master
  incr added
}
global_connect
legalize route_hold
global_route -end_incremental
estimate_parasitics -global_routing
puts "route_hold: $added far station inputs given a $far_cell, $no_room left without setup room"

set after_far {}
foreach corner $repair_corners {
  dict set after_far $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  puts "route_hold: after the far cells at $corner, [dict get $after_far $corner]"
}

# ------------------------------------------------------------------------------
# General hold repair
# ------------------------------------------------------------------------------

# The far write nets stay closed to repair, which reaches their registers
# through the short nets after the new cells.
foreach corner $repair_corners {
  report_checks -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin_ps -format end > $report_dir/route_hold_far_$corner.txt
}

# The database edits above leave the estimator with invalid nets that the
# global-route estimate does not clear, and repair then refuses to start
# (EST-0104). A placement estimate clears them before the global-route one.
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
set regions [lift_regions]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
restore_regions $regions
legalize route_hold
tee -variable incremental_log [list global_route -end_incremental -verbose \
  -congestion_report_file $report_dir/route_congestion_hold.rpt]

# ------------------------------------------------------------------------------
# Endpoints left by repair
# ------------------------------------------------------------------------------

# Repair leaves some station registers short of hold behind the far nets'
# earlier hold cells and the station's bypass gates (RSZ-0064). Each such
# register input with the setup to give gets a hold cell of its own, and
# a second pass serves those that one cell leaves short.
set hold_cell_master [[ord::get_db] findMaster [lindex $hold_cells 1]]
set hold_cell_room   [expr {40 + $setup_margin_ps}]
set endpoint_cells   0
set endpoint_no_room 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing

  # Path ends are read out before any other timing query, which frees them.
  set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin_ps] {get_property $path endpoint}]

  set loads {}
  foreach pin $endpoints {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {[get_property $pin slack_max] < $hold_cell_room} {
      incr endpoint_no_room
      continue
    }
    lappend loads $iterm
  }
  puts "route_hold: pass $pass, [llength $loads] endpoints given a hold cell"
  if {![llength $loads]} break
  global_route -start_incremental
  foreach iterm $loads {
    add_hold_cell $iterm $hold_cell_master
    incr endpoint_cells
  }
  global_connect
  legalize route_hold
  tee -variable incremental_log [list global_route -end_incremental -verbose \
    -congestion_report_file $report_dir/route_congestion_hold.rpt]
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Gate and database
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
write_guides $build_dir/route.guide

proc total_overflow {log} {
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} { error "route_hold: no overflow total found in its report" }
  return $overflow
}

set handle [open $report_dir/route_hold_summary.txt w]
puts $handle [format "%-8s %10s %10s %10s %10s %10s %10s" corner \
  "setup in" "hold in" "setup far" "hold far" "WNS ps" "hold ps"]
foreach corner $repair_corners {
  lassign [dict get $before $corner] setup_in hold_in
  lassign [dict get $after_far $corner] setup_far hold_far
  puts $handle [format "%-8s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $corner $setup_in $hold_in \
    $setup_far $hold_far [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $handle [format "%-28s %10d" "far inputs given a cell" $added]
puts $handle [format "%-28s %10d" "far inputs without room" $no_room]
puts $handle [format "%-28s %10d" "endpoints given a cell" $endpoint_cells]
puts $handle [format "%-28s %10d" "endpoint checks without room" $endpoint_no_room]
puts $handle [format "%-28s %10d" "overflow after repair" [total_overflow $incremental_log]]
puts $handle [format "%-28s %10d" instances [llength [$block getInsts]]]
close $handle
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $report_dir/route_global_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -digits 1 > $report_dir/route_global_hold_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 40 -format end > $report_dir/route_hold_endpoints_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_global_electrical.txt

write_db $build_dir/grt_hold.odb

set setup [tcl::mathfunc::min {*}[lmap corner $repair_corners {worst_slack -max -corner $corner}]]
set hold  [tcl::mathfunc::min {*}[lmap corner $repair_corners {worst_slack -min -corner $corner}]]
if {[total_overflow $incremental_log] > 0} {
  puts "route_hold: overflow after repair; detailed routing is not started"
  exit 1
}
if {$setup < $route_setup_gate_ps || $hold < $route_hold_gate_ps} {
  puts "route_hold: setup $setup ps and hold $hold ps against the gate of\
    $route_setup_gate_ps and $route_hold_gate_ps ps; detailed routing is not started"
  exit 1
}
