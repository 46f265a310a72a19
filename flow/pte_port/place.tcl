# ==============================================================================
# place.tcl                     Repair, legalization and placed timing report
# ==============================================================================

source $::env(FLOW_DIR)/pte_port/views.tcl
set build_dir  $::env(PORT_BUILD)
set report_dir $build_dir/reports

read_db $build_dir/4_2_stitched.odb
source $::env(FLOW_DIR)/pte_port/settings.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# No clock tree yet, so at_mean_arrival gives the ideal clock. The tree stage
# sets ::clock_tree_built to 1 and reads the SDC again before timing repair.
set ::clock_tree_built 0
read_sdc $::env(FUNC_SDC)

# The flow leaves scan_en and test_mode free, where sign-off's functional
# mode holds them by case analysis, so that the scan enable net is buffered
# and the shift paths are timed and repaired with the functional ones.
unset_case_analysis [get_ports {scan_en test_mode}]

# The scan enable has the whole 10 ns shift cycle to settle, which the shift
# mode times, so its setup is left out here. Its hold budget is the same in
# both modes and stays timed.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Timing-driven global placement already buffered the reset net as a
# chain. Those buffers are taken out before port buffering, so that the
# tree below starts from every load.
proc reset_buffers {net} {
    set names {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
            lappend names {*}[reset_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $names
}
set chain [reset_buffers [[[ord::get_db_block] findBTerm rst_n] getNet]]
puts "reset tree: [llength $chain] chain buffers removed"
if {[llength $chain] > 0} {
    remove_buffers {*}$chain
}

# Every switching port gets its own buffer at the pin.
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Reset fanout tree
# ------------------------------------------------------------------------------

# rst_n reaches about 10,000 gates. Slew repair alone strings BUFx24 cells
# into a chain across the partition (813 ps after routing), so the net gets
# a tree of buffers first: loads are cut into groups by location, each
# group gets a buffer at its centroid, and the level above is cut the same
# way until one driver is left.
proc build_fanout_tree {net_name buffer_cell group_size} {
    set block [ord::get_db_block]
    set level 0
    while {1} {
        set loads {}
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list [$iterm getName /] $x $y]
            }
        }
        set count [llength $loads]
        if {$count <= $group_size} break

        set groups  [expr {($count + $group_size - 1) / $group_size}]
        set columns [expr {int(ceil(sqrt($groups)))}]
        set per_column [expr {($count + $columns - 1) / $columns}]
        set by_x [lsort -real -index 1 $loads]
        set index 0
        for {set column 0} {$column < $columns} {incr column} {
            set slice [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
            set slice [lsort -real -index 2 $slice]
            for {set first 0} {$first < [llength $slice]} {incr first $group_size} {
                set group [lrange $slice $first [expr {$first + $group_size - 1}]]
                set sum_x 0
                set sum_y 0
                set pins {}
                foreach load $group {
                    lassign $load name x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    lappend pins [get_pins $name]
                }
                set units [[$block getTech] getDbUnitsPerMicron]
                set x [expr {$sum_x / [llength $group] / double($units)}]
                set y [expr {$sum_y / [llength $group] / double($units)}]
                set name reset_tree_${level}_$index
                insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins \
                    -location [list $x $y] -buffer_name $name -net_name $name
                incr index
            }
        }
        puts "reset tree: level $level, $count loads in $index groups"
        incr level
    }
}

set port_net [[[ord::get_db_block] findBTerm rst_n] getNet]
foreach iterm [$port_net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
            set reset_net [[$output getNet] getName]
        }
    }
}
build_fanout_tree $reset_net BUFx12f_ASAP7_75t_L 24

repair_design -slew_margin 10 -cap_margin 10

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement

# ------------------------------------------------------------------------------
# Setup repair at SS
# ------------------------------------------------------------------------------

# repair_design buffers for slew alone. It leaves buffer chains on the
# high-fanout nets (rst_n among them) and weak gates on long wires, which
# setup repair resizes and rebuffers here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports at SS
# ------------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $report_dir

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/place_electrical.txt

set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

set summary [open $report_dir/place_summary.txt w]
puts $summary [format "%-28s %10.1f" "setup WNS ps"   [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %10.1f" "setup TNS ps"   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %10.1f" "hold WNS ps"    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-28s %10d"   "setup violators" [sta::endpoint_violation_count max]]
puts $summary [format "%-28s %10d"   "cells (no taps, macros)" $cells]
puts $summary [format "%-28s %10.1f" "SLVT share %" [expr {100.0 * $slvt / $cells}]]
close $summary
tee -file $report_dir/place_area.txt [list report_design_area]
report_worst_slack -max
report_tns

# ------------------------------------------------------------------------------
# Long paths by register group
# ------------------------------------------------------------------------------

# The worst failing path of each start group and of each end group (bus bits
# merged), with its logic depth in cells other than buffers and the units it
# crosses.
set by_start [dict create]
set by_end   [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set start [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path_end startpoint]] {[*]}]
    set end   [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path_end endpoint]] {[*]}]
    if {[dict exists $by_start $start] && [dict exists $by_end $end]} continue
    set depth 0
    set units {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set instance [get_cells -quiet -of_objects $pin]
        if {$instance eq "" || [get_property $pin direction] ne "output"} continue
        set cell [get_property $instance ref_name]
        set hierarchy [split [get_full_name $pin] /]
        set unit [lindex $hierarchy 0]
        if {[llength $hierarchy] > 2 && [lindex $units end] ne $unit} {
            lappend units $unit
        }
        if {![string match BUF* $cell] && ![string match HB* $cell] && ![string match SDF* $cell]} {
            incr depth
        }
    }
    set row [list [get_property $path_end slack] $depth $start $end [join $units " > "]]
    if {![dict exists $by_start $start]} {
        dict set by_start $start $row
    }
    if {![dict exists $by_end $end]} {
        dict set by_end $end $row
    }
}
set long_paths [open $build_dir/long_paths.txt w]
foreach {title table} [list "worst path of each start group" $by_start \
                            "worst path of each end group" $by_end] {
    puts $long_paths "# $title"
    puts $long_paths [format "%-9s %-6s %-58s %-62s %s" slack_ps depth start end units]
    foreach row [dict values $table] {
        puts $long_paths [format "%-9.1f %-6d %-58s %-62s %s" {*}$row]
    }
    puts $long_paths ""
}
close $long_paths

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

save_image -resolution 0.1 $report_dir/place.png

write_db $::env(PLACE_OUT)
