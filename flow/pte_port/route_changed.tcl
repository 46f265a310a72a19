# ==============================================================================
# route_changed.tcl             Detailed route of an ECO's changed nets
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
# The stage name prefixes the record and the reports, 6_4_eco for the
# timing ECO and 6_6_hold_eco for the hold ECO.
set stage  $::env(STAGE_NAME)
set record [open $report_dir/$stage.txt a]

# ------------------------------------------------------------------------------
# Nets whose pins lost their access points
# ------------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin of an untouched cell beside a
# new one. The make recipe lists such pins from the failed attempt's log,
# and from a seed list for the timing ECO, and their nets lose their wires
# here.
set pins {}
if {[file exists $::env(STAGE_CLEAR)]} {
    set handle [open $::env(STAGE_CLEAR)]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend pins $line
        }
    }
    set pins [lsort -unique $pins]
    close $handle
}
if {[llength $pins] > 0} {
    global_route -start_incremental
    foreach pin $pins {
        set split [string last "/" $pin]
        set name  [string range $pin 0 [expr {$split - 1}]]
        set inst  [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL"} {
            error "route_changed: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $record [format "%-28s %s" "rerouted for DRT-1231" [$net getName]]
    }
    global_route -end_incremental
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts $record [format "%-28s %10d" "nets to route" $unrouted]

if {$unrouted > 0} {
    remove_fillers
    detailed_route \
        -output_drc           $report_dir/${stage}_drc.rpt \
        -drc_report_iter_step 10 \
        -verbose              1

    set markers 0
    if {[file exists $report_dir/${stage}_drc.rpt]} {
        set drc_file [open $report_dir/${stage}_drc.rpt]
        foreach line [split [read $drc_file] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $drc_file
    }
    puts $record [format "%-28s %10d" "router violations" $markers]

    set antenna_count [check_antennas -report_file $report_dir/${stage}_antennas.txt]
    puts $record [format "%-28s %10d" "antenna violations" $antenna_count]

    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
    global_connect
}

write_db $::env(STAGE_OUT)

# ------------------------------------------------------------------------------
# Timing after the ECO
# ------------------------------------------------------------------------------

extract_for_corners $::env(STAGE_SPEF_OUT)
write_timing_summary ${stage}_end $report_dir
puts $record [format "%-28s %10.1f" "setup WNS ps after" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $record [format "%-28s %10.1f" "hold WNS ps after"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $record
