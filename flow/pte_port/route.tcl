# ==============================================================================
# route.tcl                     Global and detailed routing, antennas, fill
# ==============================================================================

source $::env(FLOW_DIR)/pte_port/corners.tcl
source $::env(FLOW_DIR)/pte_port/reports.tcl
set report_dir $::env(STAGE_REPORTS)
file mkdir $report_dir

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/pte_port/settings.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals on M2 to M6 and the tree on M4 to M6, as the limits allow. A
# quarter of each layer is held back for the detailed router.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $::env(ROUTE_ADJUSTMENT)

pin_access
set congestion_report $report_dir/6_1_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -congestion_iterations 50 -verbose} message]} {
    # The congestion map goes with the report, and the stage stops before
    # detailed routing.
    puts "route: global route failed: $message"
    save_image -resolution 0.1 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {{Heat Maps/Routing Congestion} true} \
        $report_dir/6_1_congestion.png
    write_db $::env(STAGE_OUT).overflow.odb
    exit 1
}

estimate_parasitics -global_routing
write_timing_summary 6_1_grt $report_dir

# ------------------------------------------------------------------------------
# Repair with global-route parasitics
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 0 -max_iterations 200
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Slew repair can drop a wire buffer over the middle of the SRAM block,
# farther from a free site than the default search of 27 um reaches.
detailed_placement -max_displacement {1500 300}

# Incremental rerouting after repair can leave overflow in the south-west
# corner (GRT-0232) where the first route had none. The corner holds the
# first MAC RX pins of the west edge and the first write pins of the south
# edge, their port buffers and about 370 hold buffers of the gated RX
# register, at 90% cell density. What is left there is reported and handed
# to the detailed router, whose markers are counted in the stage's reports.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_1_congestion_repair.rpt
global_connect
write_db $::env(STAGE_OUT).global.odb

estimate_parasitics -global_routing
write_timing_summary 6_2_grt_repair $report_dir

# Detailed routing starts only with timing nearly met at global route.
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_worst < $::env(ROUTE_SETUP_FLOOR_PS)} {
    puts "route: setup WNS $setup_worst ps at global route is below $::env(ROUTE_SETUP_FLOOR_PS) ps"
    write_db $::env(STAGE_OUT).timing.odb
    exit 1
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $report_dir/6_1_antennas.txt]
puts "route: $antenna_count antenna violations after global route"
if {$antenna_count > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Markers are reported every third pass, so that a route that stalls shows
# where its markers lie long before it ends.
detailed_route \
    -output_drc           $report_dir/6_2_route_drc.rpt \
    -drc_report_iter_step 3 \
    -verbose              1

set antenna_count [check_antennas -report_file $report_dir/6_2_antennas.txt]
puts "route: $antenna_count antenna violations after detailed route"

# The routed database is kept before fill, so that a fault in the steps
# below costs no second detailed route. The stage's output is written
# over it at the end.
write_db $::env(STAGE_OUT)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires that pass over them. The SLVT cells sit on rows of their
# own implant, which need the SLVT fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The router writes its marker file only when markers are left.
set markers 0
if {[file exists $report_dir/6_2_route_drc.rpt]} {
    set drc_file [open $report_dir/6_2_route_drc.rpt]
    foreach line [split [read $drc_file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $drc_file
}
set route_report [open $report_dir/6_route_drc_count.txt w]
puts $route_report [format "%-28s %10d" "router violations" $markers]
puts $route_report [format "%-28s %10d" "antenna violations" $antenna_count]
close $route_report
puts "route: $markers router violations"

tee -file $report_dir/6_route_area.txt [list report_design_area]

# The database is written before extraction, which drops the router's
# patches.
write_db $::env(STAGE_OUT)

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_for_corners $::env(STAGE_SPEF_OUT)
write_timing_summary 6_3_route $report_dir
write_clock_summary 6_3_route $report_dir
