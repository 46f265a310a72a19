# ==============================================================================
# detail_route.tcl               Top detailed route, antennas and fill
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/back_settings.tcl
source $flow_dir/libraries.tcl

# The hold ECO routes its own database again through this script.
set route_in  [expr {[info exists ::env(DETAIL_ROUTE_IN)]  ? $::env(DETAIL_ROUTE_IN)  : "$build_dir/grt_hold.odb"}]
set route_out [expr {[info exists ::env(DETAIL_ROUTE_OUT)] ? $::env(DETAIL_ROUTE_OUT) : "$build_dir/routed.odb"}]
set tag       [expr {[info exists ::env(DETAIL_ROUTE_TAG)] ? $::env(DETAIL_ROUTE_TAG) : "route"}]

set_thread_count $route_threads
read_db $route_in
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
if {![grt::have_routes]} { error "detail_route: $route_in holds no global routes" }

# ------------------------------------------------------------------------------
# Clock nets at the ports
# ------------------------------------------------------------------------------

# The tree builder gives a clock's root net its double-spacing rule, which
# the pin itself cannot keep, since the pins stand at the minimum M7 pitch.
# The first detailed routes of runs T14 and T15 ended on two spacing
# markers each between hclk and its neighbouring pins, so the nets that a
# clock port drives route at the default rule.
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "detail_route: [$net getName] leaves rule [[$net getNonDefaultRule] getName]"
    $net setNonDefaultRule NULL
  }
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The detailed router takes its layers from the block, where global routing
# left the range up to M8.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set route_args [list -verbose 1 -output_drc $report_dir/${tag}_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so the check finds nothing
# on ASAP7. It stays, so that a change of rules shows here, and each repair
# that inserts a diode needs another detailed route.
set rounds 0
while {[check_antennas -report_file $report_dir/${tag}_antennas.txt] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The routed database is kept before fill, so that a fault in the last steps
# costs no second detailed route. The fillers carry rails only, so they go in
# after routing and touch no wire.
write_db [file join [file dirname $route_out] detail_[file tail $route_out]]
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports and database
# ------------------------------------------------------------------------------

set markers 0
if {[file exists $report_dir/${tag}_drc.rpt]} {
  foreach line [split [read [open $report_dir/${tag}_drc.rpt]] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
}
set handle [open $report_dir/${tag}_detail_summary.txt w]
puts $handle [format "%-24s %10d" "router violations" $markers]
puts $handle [format "%-24s %10d" "antenna rounds" $rounds]
puts $handle [format "%-24s %10d" instances [llength [$block getInsts]]]
close $handle
report_wire_length -summary -detailed_route -file $report_dir/${tag}_wire_length.txt

write_db $route_out
if {$markers > 0} {
  puts "detail_route: $markers router violations remain"
  exit 1
}
