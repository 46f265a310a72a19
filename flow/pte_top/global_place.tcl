# ==============================================================================
# global_place.tcl               Top port buffers and global placement
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/geometry.tcl

set_thread_count $thread_count
read_db $build_dir/3_scan.odb
read_kit_liberty SS
read_sdc $func_sdc
set_kit_parasitics
set_repair_dont_use

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port gets its own buffer. buffer_ports skips inputs under
# case analysis, which left the timed scan enable driving flops straight
# from its port (run T21), so the functional hold on scan_en and test_mode
# is lifted around it.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Each buffer joins the fence of its die edge, and those of the north pins
# the spine's.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  switch [pin_side_of [$bterm getName]] {
    west    { set group [$block findGroup west_strip] }
    east    { set group [$block findGroup east_strip] }
    south   { set group [$block findGroup south_[south_pin_group_of [$bterm getName]]] }
    default { set group [$block findGroup spine] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer_cell && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Timing-driven mode stops in its virtual repair of the reset fan-out
# (RSZ-2008, wire step options empty), so timing is repaired after it.
global_placement -density $place_density -pad_left 1 -pad_right 1

write_db $build_dir/3_global.odb
