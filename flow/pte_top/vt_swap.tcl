# ==============================================================================
# vt_swap.tcl                    SLVT swap on the routed top's worst paths
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/back_settings.tcl
source $flow_dir/libraries.tcl

set_thread_count $thread_count
read_db $build_dir/eco.odb
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/vt_swap.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/vt_swap.spef
}

proc corner_slacks {} {
  global repair_corners
  set slacks {}
  foreach corner $repair_corners {
    lappend slacks [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $slacks
}
set before [corner_slacks]

# ------------------------------------------------------------------------------
# Cells on paths within the margin
# ------------------------------------------------------------------------------

# An LVT cell and its SLVT twin differ only in their implant layer, so the
# swap leaves every pin, wire and via where the route put them, and the
# extracted parasitics stay valid. Flops, clock gates, hold cells and the
# buffers of the clock nets keep their threshold, so that the trees and the
# hold paths do not move. Data buffers on the paths may swap.
set margin_ps $setup_margin_ps
set cells [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin_ps] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL"} { dict set cells [get_full_name $inst] $inst }
  }
}

proc drives_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped 0
dict for {name inst} $cells {
  set master [[$inst cell] name]
  if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF|ICG|HB|TIE)} $master]} continue
  if {[drives_clock $inst]} continue
  set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
  if {![llength [get_lib_cells -quiet */$twin]]} continue
  replace_cell $inst $twin
  puts "vt_swap: $name $master to $twin"
  incr swapped
}
set after [corner_slacks]

set handle [open $report_dir/vt_swap.txt w]
puts $handle [format "%-28s %10.1f" "margin ps"     $margin_ps]
puts $handle [format "%-28s %10d"   "cells swapped" $swapped]
puts $handle [format "%-8s %-8s %10s %10s %10s %10s" corner step "WNS ps" "hold ps" "" ""]
foreach corner $repair_corners {
  puts $handle [format "%-8s %-8s %10.1f %10.1f" $corner before {*}[lrange $before 0 1]]
  puts $handle [format "%-8s %-8s %10.1f %10.1f" $corner after  {*}[lrange $after 0 1]]
  set before [lrange $before 2 end]
  set after  [lrange $after 2 end]
}
close $handle
puts "vt_swap: $swapped cells swapped"

write_db $build_dir/vt.odb
