# ==============================================================================
# eco_route.tcl                 Full reroute and fill after the ECO
# ==============================================================================

source $::env(FLOW_DIR)/pte_port/corners.tcl
source $::env(FLOW_DIR)/pte_port/reports.tcl
set report_dir $::env(STAGE_REPORTS)
file mkdir $report_dir

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/pte_port/settings.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]

set block  [ord::get_db_block]
set record [open $report_dir/6_4_eco.txt a]

# ------------------------------------------------------------------------------
# Global route of every net
# ------------------------------------------------------------------------------

# An incremental detailed route after the repair stopped three times with
# DRT-1231 on pins of untouched cells, and its passes cost as much as a
# full route's. Every signal net therefore loses its wires, and the whole
# partition is routed again on the repaired placement with the route
# stage's settings.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts $record [format "%-28s %10d" "nets rerouted" $cleared]

remove_fillers
pin_access
global_route -congestion_report_file $report_dir/6_4_eco_congestion_full.rpt \
    -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing
write_timing_summary 6_4_eco_grt $report_dir

# Detailed routing starts only with timing nearly met at global route.
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_worst < $::env(ROUTE_SETUP_FLOOR_PS)} {
    puts "eco_route: setup WNS $setup_worst ps at global route is below $::env(ROUTE_SETUP_FLOOR_PS) ps"
    write_db $::env(STAGE_OUT).timing.odb
    exit 1
}

set antenna_count [check_antennas -report_file $report_dir/6_4_eco_antennas_grt.txt]
if {$antenna_count > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc           $report_dir/6_4_eco_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose              1

set antenna_count [check_antennas -report_file $report_dir/6_4_eco_antennas.txt]
puts $record [format "%-28s %10d" "antenna violations" $antenna_count]

set markers 0
if {[file exists $report_dir/6_4_eco_drc.rpt]} {
    set drc_file [open $report_dir/6_4_eco_drc.rpt]
    foreach line [split [read $drc_file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $drc_file
}
puts $record [format "%-28s %10d" "router violations" $markers]

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)

# ------------------------------------------------------------------------------
# Timing after the ECO
# ------------------------------------------------------------------------------

extract_for_corners $::env(STAGE_SPEF_OUT)
write_timing_summary 6_5_eco_end $report_dir
puts $record [format "%-28s %10.1f" "setup WNS ps after" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $record [format "%-28s %10.1f" "hold WNS ps after"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $record
