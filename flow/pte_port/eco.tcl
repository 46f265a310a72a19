# ==============================================================================
# eco.tcl                       Timing ECO on the routed partition
# ==============================================================================

source $::env(FLOW_DIR)/pte_port/corners.tcl
source $::env(FLOW_DIR)/pte_port/reports.tcl
set report_dir $::env(STAGE_REPORTS)
file mkdir $report_dir

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/pte_port/settings.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so the routed database's one
# SPEF is read for each corner.
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(STAGE_SPEF_IN)
}
write_timing_summary 6_4_eco_start $report_dir

# ------------------------------------------------------------------------------
# Violations left after routing
# ------------------------------------------------------------------------------

set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set record [open $report_dir/6_4_eco.txt w]
puts $record [format "%-28s %10.1f" "setup WNS ps before" $setup_worst]
puts $record [format "%-28s %10.1f" "hold WNS ps before"  $hold_worst]

# Nothing to fix leaves the routed database as it is.
if {$setup_worst >= 0 && $hold_worst >= 0} {
    puts $record "no violations: database unchanged"
    close $record
    puts "eco: no setup or hold violations, database unchanged"
    write_db $::env(STAGE_OUT)
    exit 0
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair reads the extracted parasitics. A global route rebuilt on the
# routed database gave trees that reach only some of a net's pins, and the
# repair stopped there (RSZ-0074), so the incremental route starts from the
# routed database itself and only changed nets are routed again.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 0 -max_iterations 200
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement {1500 300}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Nets on a new, resized or moved cell lose their wires and are routed again.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed_nets [$net getName] $net
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $record [format "%-28s %10d" "cells added or changed" $changed_cells]
puts $record [format "%-28s %10d" "nets rerouted" [dict size $changed_nets]]

global_route -end_incremental -congestion_report_file $report_dir/6_4_eco_congestion.rpt
global_connect
close $record

# The route guides are kept in the database for the route step.
write_db $::env(STAGE_OUT)
