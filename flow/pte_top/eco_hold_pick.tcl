# ==============================================================================
# eco_hold_pick.tcl              Hold endpoints and slow nets of the routed top
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/back_settings.tcl
source $flow_dir/eco_settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/geometry.tcl

set mode $::env(ECO_MODE)
set_thread_count $thread_count
read_db $::env(ECO_IN)
puts "eco_hold_pick: [rename_clashing_nets] nets renamed apart from their cells"
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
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

# The second round (ECO_MODE=slew) lists slow nets alone, against its own
# limit.
set pick_report $report_dir/eco_hold_pick.txt
if {$mode eq "slew"} {
  set pick_report           $report_dir/eco_slew_pick.txt
  set eco_slew_limit_ps     $eco_slew_second_limit_ps
  set eco_slew_far_limit_ps $eco_slew_second_limit_ps
  close [open $pick_report w]
} else {
  # Paths from the top's input ports take a wider margin. Their budgets refer
  # to a partition register's clock pin, whose arrival the partition's views
  # give as one insertion figure, and flat timing found such paths up to
  # 24.8 ps short of hold where the views met them (run T15).
  set port_hold_margin_ps 40

  # Path ends are read out before any other timing query, which frees them.
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $port_hold_margin_ps] {
    set pin   [get_property $path endpoint]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set from_port [expr {[get_ports -quiet $start] ne ""}]
    if {$slack >= ($from_port ? $port_hold_margin_ps : $hold_margin_ps)} continue
    lappend candidates [list [get_full_name $pin] $slack $from_port]
  }

  # Shift-mode endpoints are listed by a session of their own, and this one
  # takes them in where functional setup leaves room.
  if {$mode eq "shift"} {
    set handle [open $::env(ECO_LIST) w]
    foreach candidate $candidates {
      lassign $candidate name slack from_port
      if {[get_ports -quiet $name] ne ""} continue
      puts $handle [format "%-64s %8.1f %2d" $name $slack $from_port]
    }
    close $handle
    puts "eco_hold_pick: [llength $candidates] shift-mode endpoints listed"
    exit 0
  }
  set listed [dict create]
  set handle [open $::env(ECO_SHIFT_LIST)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 3} { lappend candidates $line }
  }
  close $handle
  foreach candidate $candidates {
    lassign $candidate name slack from_port
    if {[dict exists $listed $name]} {
      lassign [dict get $listed $name] other other_port
      set slack [expr {min($slack, $other)}]
      set from_port [expr {$from_port || $other_port}]
    }
    dict set listed $name [list $slack $from_port]
  }

  set hold_cell_room [expr {40 + $setup_margin_ps}]
  set picked   0
  set no_room  0
  set handle [open $::env(ECO_LIST) w]
  dict for {name values} $listed {
    lassign $values slack from_port
    if {[get_ports -quiet $name] ne ""} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { set pin [get_pins -quiet $name] }
    if {[llength $pin] != 1} { error "eco_hold_pick: endpoint $name not found" }
    set setup [get_property $pin slack_max]
    if {$setup < $hold_cell_room} {
      incr no_room
      puts "eco_hold_pick: [get_full_name $pin] left, hold [format %.1f $slack] ps with setup [format %.1f $setup] ps"
      continue
    }

    # Slower cell on failing and port paths
    set cell [expr {$slack < 0 || $from_port ? "slow" : "fast"}]
    puts $handle [format "%-64s %8.1f %8.1f %s" [get_full_name $pin] $slack $setup $cell]
    incr picked
  }
  close $handle

  set handle [open $pick_report w]
  puts $handle [format "%-8s %10s %10s" corner "WNS ps" "hold ps"]
  foreach corner $repair_corners {
    puts $handle [format "%-8s %10.1f %10.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts $handle [format "%-28s %10d" "endpoints picked" $picked]
  puts $handle [format "%-28s %10d" "endpoints without room" $no_room]
  close $handle
  puts "eco_hold_pick: $picked endpoints picked in both modes, $no_room without setup room"
}

# ------------------------------------------------------------------------------
# Nets over the slew limit
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set far_names {}
foreach net [far_write_nets] { dict set far_names [string map {\\ {}} [$net getName]] 1 }
set south_top [expr {1e9}]
set partition_boxes {}
foreach {name column level orient} $partition_places {
  set box [[$block findInst $name] getBBox]
  set south_top [expr {min($south_top, [$box yMin] / double($dbu) - $keep_out_um - 1.0)}]
  lappend partition_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Pins on a partition's edge count as outside it
proc over_partition {x y} {
  global partition_boxes
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 + 0.5 && $x < $x1 - 0.5 && $y > $y0 + 0.5 && $y < $y1 - 0.5} { return 1 }
  }
  return 0
}

# Centre lines of the strips, the spine and the channel
proc gap_centres {axis} {
  global partition_boxes block dbu
  set die [$block getDieArea]
  set low  [expr {($axis eq "x" ? [$die xMin] : [$die yMin]) / double($dbu)}]
  set high [expr {($axis eq "x" ? [$die xMax] : [$die yMax]) / double($dbu)}]
  set spans {}
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    lappend spans [expr {$axis eq "x" ? $x0 : $y0}] [expr {$axis eq "x" ? $x1 : $y1}]
  }
  set centres {}
  set previous $low
  foreach {start end} [lsort -real -stride 2 -index 0 $spans] {
    if {$start > $previous} { lappend centres [expr {($previous + $start) / 2.0}] }
    set previous [expr {max($previous, $end)}]
  }
  if {$high > $previous} { lappend centres [expr {($previous + $high) / 2.0}] }
  return $centres
}
set channel_lines [dict create x [gap_centres x] y [gap_centres y]]

# A path is a list of corner points; clear when no point of it is over a partition
proc path_length {path} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc point_along {path distance} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step} {
      set share [expr {$step > 0 ? $distance / $step : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $path end-1 end]
}

proc path_clear {path} {
  set length [path_length $path]
  for {set distance 0.0} {$distance <= $length} {set distance [expr {$distance + 1.0}]} {
    if {[over_partition {*}[point_along $path $distance]]} { return 0 }
  }
  return 1
}

# The channels between partitions have no rows
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc on_row {x y} {
  global row_boxes
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Nearest point on a row to halfway along the shortest clear path of one
# or two bends
proc channel_point {dx dy lx ly} {
  global channel_lines
  set paths [list [list $dx $dy $dx $ly $lx $ly] [list $dx $dy $lx $dy $lx $ly]]
  foreach x [dict get $channel_lines x] { lappend paths [list $dx $dy $x $dy $x $ly $lx $ly] }
  foreach y [dict get $channel_lines y] { lappend paths [list $dx $dy $dx $y $lx $y $lx $ly] }
  set best {}
  foreach path $paths {
    if {![path_clear $path]} continue
    if {![llength $best] || [path_length $path] < [path_length $best]} { set best $path }
  }
  if {![llength $best]} { return {} }
  set half [expr {[path_length $best] / 2.0}]
  for {set offset 0.0} {$offset <= $half} {set offset [expr {$offset + 1.0}]} {
    foreach distance [list [expr {$half - $offset}] [expr {$half + $offset}]] {
      set point [point_along $best $distance]
      if {[on_row {*}$point]} { return $point }
    }
  }
  return {}
}

proc pin_point {pin} {
  global dbu
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    set box [[lindex [[sta::sta_to_db_port $pin] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set slow      0
set no_setup  0
set handle [open $::env(ECO_SLEW_LIST) w]
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] in {CLOCK POWER GROUND}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {![llength $loads]} continue
  set worst 0.0
  set worst_pin ""
  foreach load $loads {
    set slew [get_property $load slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $load
    }
  }
  set far [dict exists $far_names [get_full_name $net]]
  if {$worst <= ($far ? $eco_slew_far_limit_ps : $eco_slew_limit_ps)} continue

  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {![llength $drivers]} { set drivers [get_ports -quiet -of_objects $net -filter "direction==input"] }
  if {[llength $drivers] != 1} { error "eco_hold_pick: [get_full_name $net] has [llength $drivers] drivers" }
  set setup 1e9
  foreach load $loads { set setup [expr {min($setup, [get_property $load slack_max])}] }
  if {$setup < $eco_slew_setup_ps} {
    incr no_setup
    puts "eco_hold_pick: [get_full_name $net] left, slew [format %.1f $worst] ps with setup [format %.1f $setup] ps"
    continue
  }

  # Far write nets get the buffer where their M7 run ends, others halfway
  lassign [pin_point $drivers] dx dy
  set lx 0.0
  set ly 0.0
  foreach load $loads {
    lassign [pin_point $load] x y
    set lx [expr {$lx + $x / [llength $loads]}]
    set ly [expr {$ly + $y / [llength $loads]}]
  }
  if {$far} {
    set x $dx
    set y [expr {min($south_top, $dy)}]
    set kind far
  } else {
    set x [expr {($dx + $lx) / 2}]
    set y [expr {($dy + $ly) / 2}]
    set kind spine
  }

  # A buffer off the rows would be legalized into the nearest strip, off
  # the net's path (run T16), so it goes halfway along a path through the
  # strips and channels, or beside the driver where no such path is clear.
  if {$kind eq "spine" && ![on_row $x $y]} {
    set point [channel_point $dx $dy $lx $ly]
    if {[llength $point]} {
      lassign $point x y
      set kind channel
    } else {
      set x $dx
      set y $dy
      set kind driver
    }
  }
  puts $handle [format "%-56s %9.3f %9.3f %-6s %8.1f" [get_full_name $worst_pin] $x $y $kind $worst]
  incr slow
}
close $handle

set handle [open $pick_report a]
puts $handle [format "%-28s %10d" "nets over slew limit" $slow]
puts $handle [format "%-28s %10d" "of those without setup room" $no_setup]
close $handle
puts "eco_hold_pick: $slow nets over $eco_slew_limit_ps ps ($eco_slew_far_limit_ps ps far) of slew listed, $no_setup without setup room"
