# ==============================================================================
# eco_hold_place.tcl             Hold cells and slew buffers ahead of the route
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/back_settings.tcl
source $flow_dir/eco_settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/geometry.tcl

set_thread_count $thread_count
# The second slew round starts from the first round's global route and
# names its buffers apart.
set base_db     [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$build_dir/grt_hold.odb"}]
set slew_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_slew"}]
read_db $base_db
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

set block [ord::get_db_block]
set report_dir $build_dir/reports
if {![grt::have_routes]} { error "eco_hold_place: $base_db holds no global routes" }

# ------------------------------------------------------------------------------
# Incremental global route
# ------------------------------------------------------------------------------

# The endpoints and nets come from the extracted routed top. Each cell goes
# into the database that the detailed route started from, and only the nets
# of the new cells and their neighbours are routed globally again, so that
# the second detailed route follows the first one's guides everywhere else.
set_routing_layers -signal $min_routing_layer-$router_top_layer \
  -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Slew buffers
# ------------------------------------------------------------------------------

# Each buffer takes every load of the listed pin's net. They go in before
# the hold cells, which then sit after them.
set db           [ord::get_db]
set dbu          [$block getDbUnitsPerMicron]
set slew_master  [$db findMaster $eco_slew_buffer]

# A net driven by a buffer stronger than the ECO's buffer gets a copy of
# its driver instead. In run T23, BUFx4 slew buffers took the 70 to 88
# scan enable loads of each segment of a station's BUFx24 chain and left
# 429 of them at up to 355 ps at SS.
proc slew_buffer_master {net default_master} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUFx(\d+)} [$master getName] -> drive] && $drive > 4} {
      return $master
    }
  }
  return $default_master
}
set slew_count   0
set missing      0
set handle [open $::env(ECO_SLEW_LIST)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 5} continue
  lassign $line name x y kind slew

  # A partition's bus pin is found only by its plain name
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} { set pin [get_pins -quiet $name] }
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    incr missing
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set buffer [odb::dbInst_create $block [slew_buffer_master $net $slew_master] ${slew_prefix}_$slew_count]
  set buffer_net [odb::dbNet_create $block ${slew_prefix}_net_$slew_count]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffer_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch $kept
  $buffer_net setDoNotTouch $kept
  incr slew_count
}
close $handle
if {$missing} { error "eco_hold_place: $missing listed slew pins not found in $base_db" }
puts "eco_hold_place: $slew_count slew buffers"

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

# Each endpoint takes the cell that the pick step chose for it
set slow_master     [$db findMaster [lindex $hold_cells 2]]
set fast_master     [$db findMaster [lindex $hold_cells 1]]
set hold_cell_count 0
set missing         0
set hold_list [expr {[info exists ::env(ECO_LIST)] ? $::env(ECO_LIST) : ""}]
set handle [open [expr {$hold_list eq "" ? "/dev/null" : $hold_list}]]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 4} continue
  lassign $line name slack setup cell
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} { set pin [get_pins -quiet $name] }
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    incr missing
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    incr missing
    continue
  }
  add_hold_cell $iterm [expr {$cell eq "slow" ? $slow_master : $fast_master}] eco_hold

  # A partition's input takes its cell beside the pin, not the partition's origin
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    [$block findInst eco_hold_[expr {$hold_cell_count - 1}]] setLocation \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
close $handle
if {$missing} { error "eco_hold_place: $missing listed endpoints not found in $base_db" }

global_connect
legalize eco_hold
tee -variable incremental_log [list global_route -end_incremental -verbose \
  -congestion_report_file $report_dir/eco_hold_congestion.rpt]
check_placement -verbose

set overflow ""
foreach line [split $incremental_log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
if {$overflow eq ""} { error "eco_hold_place: no overflow total found in the router's report" }
puts "eco_hold_place: $slew_count slew buffers and $hold_cell_count hold cells, overflow $overflow"
write_db $::env(ECO_OUT)
if {$overflow > 0} { exit 1 }
