# ==============================================================================
# pdn.tcl                        Top power grid from M1 rails to M9 bumps
# ==============================================================================

source flow/pte_top/settings.tcl
source $flow_dir/libraries.tcl

set_thread_count $thread_count
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set partitions {}
foreach {name column level orient} $partition_places {
  lappend partitions $name
}

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails and the M5 and M6 straps serve the spine and strip cells and stop at
# the partitions, which own M1 to M6. M7 runs over everything, M8 and M9 form
# the mesh, and M9 carries the bump pins.
define_pdn_grid -name core -voltage_domains CORE -pins $max_supply_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $m5_strap_um width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# The M7 pitch is fitted to the distance between the two columns' partition
# centres, and a VDD and VSS pair sits on each centre. The mirrored east
# copies then meet the same straps as the west ones, where the 10.8 um pitch
# gave them one strap fewer and none near their centre, at which the static
# analysis draws each partition's current (2.50% against 1.74%, run T15).
lassign $m7_strap_um width nominal_pitch
set centres {}
foreach {name column level orient} $partition_places {
  if {$level ne "near"} continue
  set box [[$block findInst $name] getBBox]
  dict set centres $column [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}
set span   [expr {[dict get $centres east] - [dict get $centres west]}]
set pitch  [expr {$span / round($span / $nominal_pitch)}]
set pair   [expr {($width + $m7_strap_spacing_um) / 2.0}]
set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set offset [expr {fmod([dict get $centres west] - $core_x - $pair, $pitch)}]
puts [format "pdn: M7 strap pitch %.4f um, offset %.4f um" $pitch $offset]
add_pdn_stripe -grid core -layer M7 -width $width -spacing $m7_strap_spacing_um -pitch $pitch -offset $offset
lassign $m8_strap_um width pitch
add_pdn_stripe -grid core -layer M8 -width $width -spacing 1.6 -pitch $pitch -offset 4.32
lassign $m9_strap_um width pitch
add_pdn_stripe -grid core -layer M9 -width $width -spacing 1.6 -pitch $pitch -offset 4.32

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ------------------------------------------------------------------------------
# Partition connections
# ------------------------------------------------------------------------------

# The core grid's M7 straps cross each partition, and V6 stacks join them to
# the partition's M6 supply pins between the bus tracks.
define_pdn_grid -name partitions -macro -instances $partitions \
  -halo [list $keep_out_um $keep_out_um $keep_out_um $keep_out_um] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
