# ==============================================================================
# place.tcl                      Top repair, legalization and reports
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/geometry.tcl

set_thread_count $thread_count
read_db $build_dir/3_stitched.odb
read_kit_liberty SS
read_sdc $func_sdc
set_kit_parasitics
set_repair_dont_use

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# The far partitions' write ports cross the near partitions on M7 with no
# repeater, as the bus plan has them. Repair would put its buffers in the
# spine and the strips, the nearest rows, and drag every net across the
# near partition, where no horizontal layer is free.
set far_nets [far_write_nets]
foreach net $far_nets { $net setDoNotTouch 1 }
puts "place: [llength $far_nets] far write nets kept free of repeaters"

# The functional mode holds scan_en and test_mode by case analysis, and repair
# leaves a constant net alone, so scan_en would drive every scan flop and
# clock gate from its port. Their case analysis is lifted for the electrical
# repair and set again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_last_gasp
join_regions
detailed_placement

# Legalization in the full south strip moves the station cells by up to a
# few microns, so timing is repaired once more on the legal places.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
join_regions
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports and database
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set handle [open $report_dir/place_summary.txt w]
puts $handle [format "%-24s %10.1f ps" "WNS at SS" $wns]
puts $handle [format "%-24s %10.1f ps" "TNS at SS" $tns]
puts $handle [format "%-24s %10d" "instances" [llength [$block getInsts]]]
close $handle

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_cell_usage -file $report_dir/place_cells.txt

# Cells in each fence, port buffers apart
set handle [open $report_dir/place_regions.txt w]
puts $handle [format "%-16s %10s %10s" fence cells "port buffers"]
foreach group [$block getGroups] {
  set buffers 0
  foreach inst [$group getInsts] {
    if {[regexp {^(input|output)\d+$} [$inst getName]]} { incr buffers }
  }
  puts $handle [format "%-16s %10d %10d" [$group getName] [llength [$group getInsts]] $buffers]
}
close $handle

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

# Bumps on M9 feed the mesh, and each partition draws its estimated power
# through its M6 pins. Cell power uses a 20% input activity.
set_power_activity -input -activity 0.2
foreach {name column level orient} $partition_places {
  set_pdnsim_inst_power -inst $name -power [expr {$partition_power_mw * 1e-3}]
}
set_pdnsim_source_settings -bump_dx $bump_pitch_um -bump_dy $bump_pitch_um -bump_size $bump_size_um
set handle [open $report_dir/place_ir.txt w]
foreach net {VDD VSS} {
  tee -variable ir_log -quiet [list analyze_power_grid -net $net -source_type BUMPS]
  regexp {Percentage drop\s*:\s*([\d.]+)} $ir_log -> drop
  puts $handle [format "%-24s %8.2f %%  (limit %.1f %%, estimate)" "$net static drop" $drop $ir_limit_pct]
}
close $handle

write_db $build_dir/placed.odb
write_verilog $build_dir/placed.v
if {$wns < $setup_target_ps} {
  puts "place: WNS of $wns ps at SS is under the stage target of $setup_target_ps ps"
}
