# ==============================================================================
# hold_eco.tcl                  Hold repair on the routed partition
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

foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(STAGE_SPEF_IN)
}
write_timing_summary 6_6_hold_start $report_dir

# ------------------------------------------------------------------------------
# Endpoints under the margin
# ------------------------------------------------------------------------------

# The margin covers the few ps by which hold inside the partition reads
# worse in flat timing than in the partition alone.
set margin_ps   $::env(HOLD_ECO_MARGIN_PS)
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set record [open $report_dir/6_6_hold_eco.txt w]
puts $record [format "%-28s %10.1f" "hold margin ps"      $margin_ps]
puts $record [format "%-28s %10.1f" "setup WNS ps before" $setup_worst]
puts $record [format "%-28s %10.1f" "hold WNS ps before"  $hold_worst]

set endpoints [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $margin_ps]
puts $record [format "%-28s %10d" "endpoints under margin" [llength $endpoints]]
foreach path_end $endpoints {
    puts $record [format "  %-60s %8.1f" [get_full_name [$path_end pin]] \
        [sta::time_sta_ui [$path_end slack]]]
}

# ------------------------------------------------------------------------------
# Clock nets with detours
# ------------------------------------------------------------------------------

# The timing ECO's full reroute left some leaf nets in the crowded
# south-west corner six times as long as their pins' span (82.6 ps of
# clock slew at TT in run P33), while the first route kept every clock
# net under twice its span. clock_detours.py lists the nets over the
# ratio, and they are routed again here.
set detours {}
set handle [open $::env(CLOCK_DETOUR_LIST)]
gets $handle header
while {[gets $handle line] >= 0} {
    lassign [split $line " "] name length span
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "hold_eco: no clock net $name"
    }
    lappend detours $net
    puts $record [format "  %-60s %6.1f um over %5.1f um" $name $length $span]
}
close $handle
puts $record [format "%-28s %10s" "clock detours" [lrange $header 1 end]]

if {[llength $endpoints] == 0 && [llength $detours] == 0} {
    puts $record "nothing under the margin and no detour: database unchanged"
    close $record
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

global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $margin_ps -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Only new cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement {200 40}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Nets on a new, resized or moved cell lose their wires.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed_cells
    puts $record [format "  %-60s %s" $name [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed_nets [$net getName] $net
    }
}
foreach net $detours {
    dict set changed_nets [$net getName] $net
}

# Neighbours of changed cells
#
# The router stopped with DRT-1231 on pins of untouched cells beside new
# ones (run P38's timing ECO, twice, each after 20 to 40 minutes of
# routing). Cells within a quarter micron of a changed cell, in its row
# or the rows next to it, therefore lose their nets' wires as well.
set dbu        [$block getDbUnitsPerMicron]
set halo_x     [expr {int(0.25 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bucket     [expr {int(5.0 * $dbu)}]

set buckets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    for {set column [expr {[$box xMin] / $bucket}]} {$column <= [$box xMax] / $bucket} {incr column} {
        dict lappend buckets "$column,$row" $inst
    }
}

set neighbours [dict create]
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    set box  [$inst getBBox]
    set x_lo [expr {[$box xMin] - $halo_x}]
    set x_hi [expr {[$box xMax] + $halo_x}]
    set y_lo [expr {[$box yMin] - $row_height}]
    set y_hi [expr {[$box yMax] + $row_height}]
    for {set row [expr {$y_lo / $row_height}]} {$row * $row_height < $y_hi} {incr row} {
        for {set column [expr {$x_lo / $bucket}]} {$column <= $x_hi / $bucket} {incr column} {
            if {![dict exists $buckets "$column,$row"]} continue
            foreach other [dict get $buckets "$column,$row"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x_lo || [$other_box xMin] > $x_hi} continue
                if {[$other_box yMax] <= $y_lo || [$other_box yMin] >= $y_hi} continue
                dict set neighbours [$other getName] $other
            }
        }
    }
}
dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set changed_nets [$net getName] $net
    }
}
puts $record [format "%-28s %10d" "neighbour cells" [dict size $neighbours]]
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $record [format "%-28s %10d" "cells added or changed" $changed_cells]
puts $record [format "%-28s %10d" "nets to reroute" [dict size $changed_nets]]

global_route -end_incremental -congestion_report_file $report_dir/6_6_hold_congestion.rpt
global_connect
close $record

write_db $::env(STAGE_OUT)
