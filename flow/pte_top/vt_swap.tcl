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

set report_dir $build_dir/reports
file mkdir $report_dir
set cell_list  $build_dir/vt_swap_cells.txt
set swap_spef  $build_dir/vt_swap.spef

# Paths within 25 ps of setup swap. After a swap to the 10 ps repair margin
# met the pool debit on the partitions' views, flat timing found it 5.8 ps
# short (run T15).
set swap_margin_ps 25

proc corner_slacks {} {
  global repair_corners
  set slacks {}
  foreach corner $repair_corners {
    lappend slacks [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $slacks
}

# Extraction drops the router's patches from the database, so the cells
# are picked in one session on extracted parasitics and swapped in a second
# one, which writes the database before it reads the same parasitics back.
if {$::env(VT_SWAP_STEP) eq "pick"} {

  # ----------------------------------------------------------------------------
  # Timing on extracted parasitics
  # ----------------------------------------------------------------------------

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $swap_spef
  foreach corner $repair_corners {
    read_spef -corner $corner $swap_spef
  }

  # ----------------------------------------------------------------------------
  # Cells on paths within the margin
  # ----------------------------------------------------------------------------

  # An LVT cell and its SLVT twin differ only in their implant layer, so the
  # swap leaves every pin, wire and via where the route put them, and the
  # extracted parasitics stay valid. Flops, clock gates, hold cells and the
  # buffers of the clock nets keep their threshold, so that the trees and
  # the hold paths do not move. Data buffers on the paths may swap.
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $swap_margin_ps] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL"} { dict set cells [get_full_name $inst] $inst }
    }
  }

  set handle [open $cell_list w]
  puts $handle "# [join [corner_slacks]]"
  dict for {name inst} $cells {
    set master [[$inst cell] name]
    if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF|ICG|HB|TIE)} $master]} continue
    set drives_clock 0
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
    if {![llength [get_lib_cells -quiet */$twin]]} continue
    puts $handle [list $name $twin]
  }
  close $handle
  exit 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set handle  [open $cell_list]
set before  [string range [gets $handle] 2 end]
set swapped 0
while {[gets $handle line] >= 0} {
  lassign $line name twin
  set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $inst] != 1} { error "vt_swap: $name not in eco.odb" }
  replace_cell $inst $twin
  puts "vt_swap: $name to $twin"
  incr swapped
}
close $handle
write_db $build_dir/vt.odb

# ------------------------------------------------------------------------------
# Timing after the swap
# ------------------------------------------------------------------------------

foreach corner $repair_corners {
  read_spef -corner $corner $swap_spef
}
set after [corner_slacks]

set handle [open $report_dir/vt_swap.txt w]
puts $handle [format "%-28s %10.1f" "margin ps"     $swap_margin_ps]
puts $handle [format "%-28s %10d"   "cells swapped" $swapped]
puts $handle [format "%-8s %-8s %10s %10s" corner step "WNS ps" "hold ps"]
foreach corner $repair_corners {
  puts $handle [format "%-8s %-8s %10.1f %10.1f" $corner before {*}[lrange $before 0 1]]
  puts $handle [format "%-8s %-8s %10.1f %10.1f" $corner after  {*}[lrange $after 0 1]]
  set before [lrange $before 2 end]
  set after  [lrange $after 2 end]
}
close $handle
puts "vt_swap: $swapped cells swapped"
