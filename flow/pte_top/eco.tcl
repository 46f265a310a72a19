# ==============================================================================
# eco.tcl                        Timing ECO of one mode on the routed top
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/back_settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/geometry.tcl

set mode    $::env(ECO_MODE)
set source  $::env(ECO_IN)
set target  $::env(ECO_OUT)
set sdc     [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]

set_thread_count $thread_count
read_db $source
puts "eco: [rename_clashing_nets] nets renamed apart from their cells"
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_kit_parasitics
set_repair_dont_use

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set rcx_rules $platform_dir/rcx_patterns.rules

# With two corners loaded, extraction alone left the slow corner 50 ps off
# sign-off on the far write bits' hold, so the SPEF is read back at each
# corner.
proc extract_for_corners {spef} {
  global rcx_rules repair_corners
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner $repair_corners {
    read_spef -corner $corner $spef
  }
}

proc slack_table {} {
  global repair_corners
  set table {}
  foreach corner $repair_corners {
    dict set table $corner [list [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [total_negative_slack -min -corner $corner]]
  }
  return $table
}

proc write_slack_table {handle label table} {
  dict for {corner values} $table {
    lassign $values wns tns hold hold_tns
    puts $handle [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f" $label $corner $wns $tns $hold $hold_tns]
  }
}

# Next drive of a cell of the same family, flavor and threshold, leaving out
# the sizes that the repair bars
proc next_drive {name} {
  if {![regexp {^([A-Z0-9]+)x([0-9]*p?[0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> family drive flavor suffix]} {
    return ""
  }
  set current [expr {[string map {p .} $drive] + 0.0}]
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${family}x*${suffix}] {
    set candidate [get_name $cell]
    if {![regexp {^[A-Z0-9]+x([0-9]*p?[0-9]+)(f?)_} $candidate -> other other_flavor]} continue
    if {$other_flavor ne $flavor || [string match *p* $other]} continue
    set value [expr {[string map {p .} $other] + 0.0}]
    if {$value > $current && ($best eq "" || $value < $best_drive)} {
      set best $candidate
      set best_drive $value
    }
  }
  return $best
}

# Each round takes the worst failing path and swaps its slowest gate that
# has a larger drive. A swap that leaves the worst slack lower is undone.
proc size_up_failing_paths {margin_ps limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tried {}
  set swaps 0
  for {set round 0} {$round < $limit} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$worst >= $margin_ps} break
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
    set pins [[$path_end path] pins]
    set chosen ""
    set chosen_delay 0
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set output [lindex $pins $index]
      set input  [lindex $pins [expr {$index + 1}]]
      if {[get_property $output direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $output]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $tried $name] || [$inst isFixed] || [$inst isDoNotTouch]} continue
      if {[[$inst getMaster] isBlock]} continue
      set net [[$inst getFirstOutput] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
      if {$delay > $chosen_delay && [next_drive [[$inst getMaster] getName]] ne ""} {
        set chosen $inst
        set chosen_delay $delay
      }
    }
    if {$chosen eq ""} break
    set old_master [$chosen getMaster]
    dict set tried [$chosen getName] 1
    $chosen swapMaster [$db findMaster [next_drive [$old_master getName]]]
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $worst} {
      $chosen swapMaster $old_master
    } else {
      incr swaps
    }
  }
  return $swaps
}

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

extract_for_corners $target.before.spef
set before [slack_table]

# Shift mode runs at 100 MHz, so only its hold is repaired here.
set fix_setup 0
set fix_hold  0
dict for {corner values} $before {
  lassign $values wns tns hold hold_tns
  if {$mode eq "func" && $wns < 0} { set fix_setup 1 }
  if {$hold < 0} { set fix_hold 1 }
}

set handle [open $report_dir/eco_$mode.txt w]
puts $handle [format "%-8s %-6s %10s %12s %10s %12s" round corner "WNS ps" "TNS ps" "hold ps" "hold TNS"]
write_slack_table $handle before $before

if {!$fix_setup && !$fix_hold} {
  puts $handle "nothing to fix in $mode mode: the routed database is passed on unchanged"
  close $handle
  file copy -force $source $target
  exit 0
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Unchanged cells stay where they are, and only the nets of new, resized or
# moved cells are routed again.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The global router's range and adjustments as in the route stage, and the
# signal layers alone for the detailed router
set_routing_layers -signal $min_routing_layer-$router_top_layer \
  -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
if {$fix_hold} {
  repair_hold $hold_margin_ps
  lassign [add_far_input_hold_cells $far_hold_margin_ps] far_loads moved
  puts $handle [format "%-24s %10d" "far inputs given a cell" $far_loads]
}

# Setup repair on the routed top stops at its first move (RSZ-0074) where a
# net's global route reaches only some of its pins, which a fresh global
# route did not mend. The stop is written to the report, and the failing
# paths are then mended by swapping their slowest gates to the next drive
# of the same cell, which keeps every net's extracted parasitics.
if {$fix_setup} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp} message]} {
    puts $handle "setup repair stopped: $message"
    puts $handle [format "%-24s %10d" "gates sized up" [size_up_failing_paths $setup_margin_ps 80]]
  }
}

# No cell is locked. With unchanged cells locked, the legalizer left 269
# hold cells on top of their neighbours without reporting a failure, and
# the router then stayed at about 150 markers on M1. Unlocked, it moves
# only the cells that need a site, and their nets are routed again.
legalize eco
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $places $name] && [dict get $places $name] eq $now} continue
  incr changed
}

# The routed database's guides do not match the wires of about 2,800
# nets, since the detailed router does not write its guide updates back
# (DRT-0245). An incremental detailed route stopped on them twice
# (checkConnectivity, then a crash), after the route stage and after a
# full ECO route alike. The extraction above has also dropped the router's
# patches of every net. Each round therefore clears every signal net and
# routes the top again from a full global route, as in the route stage.
global_route -end_incremental -allow_congestion
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
pin_access
global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/eco_${mode}_congestion.rpt
puts $handle [format "%-24s %10d" "nets routed again" $cleared]
write_db $target.grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_thread_count $route_threads
detailed_route \
  -output_drc $report_dir/eco_${mode}_drc.rpt -verbose 1
write_db $target.routed.odb
filler_placement $filler_cells
global_connect
check_placement -verbose
set_thread_count $thread_count

set markers 0
if {[file exists $report_dir/eco_${mode}_drc.rpt]} {
  foreach line [split [read [open $report_dir/eco_${mode}_drc.rpt]] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
}
puts $handle [format "%-24s %10d" "router violations" $markers]

# The database is written before extraction, which drops the router's
# patches.
write_db $target

# ------------------------------------------------------------------------------
# Timing after the round
# ------------------------------------------------------------------------------

extract_for_corners $target.after.spef
write_slack_table $handle after [slack_table]
puts $handle [format "%-24s %10d" "cells changed" $changed]
close $handle
if {$markers > 0} {
  puts "eco: $markers router violations remain"
  exit 1
}
