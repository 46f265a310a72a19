# ==============================================================================
# vt_swap.tcl                   SLVT swap on the routed partition's worst paths
# ==============================================================================

source $::env(FLOW_DIR)/pte_port/corners.tcl
source $::env(FLOW_DIR)/pte_port/reports.tcl
set report_dir $::env(STAGE_REPORTS)
file mkdir $report_dir

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/pte_port/settings.tcl

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]

foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(STAGE_SPEF_IN)
}

# ------------------------------------------------------------------------------
# Clock pins over the slew limit
# ------------------------------------------------------------------------------

# The clock slew limit applies at TT, which this step loads alone. A leaf
# buffer whose clock pins come within the margin of it takes its SLVT twin,
# whose stronger output stage sharpens the edge at the same footprint.
if {$::env(VT_SWAP_STEP) eq "clock"} {
    set limit_ps $::env(VT_SWAP_CLOCK_SLEW_PS)
    set buffers [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew <= $limit_ps} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            dict set buffers [get_full_name $cell] $cell
        }
    }
    set swapped 0
    dict for {name cell} $buffers {
        set master [get_property $cell ref_name]
        if {![string match BUF*_ASAP7_75t_L $master]} continue
        set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
        replace_cell $cell $twin
        puts "vt_swap: clock buffer $name $master to $twin"
        incr swapped
    }
    set record [open $report_dir/6_5_vt_swap_clock.txt w]
    puts $record [format "%-28s %10.1f" "clock slew limit ps" $limit_ps]
    puts $record [format "%-28s %10d"   "clock buffers swapped" $swapped]
    close $record
    write_db $::env(STAGE_OUT)
    exit 0
}

# ------------------------------------------------------------------------------
# Paths within the margin
# ------------------------------------------------------------------------------

# An LVT logic cell and its SLVT twin differ only in their implant layer,
# so the swap leaves every pin, wire and via where the route put them, and
# the extracted parasitics stay valid. Flops, clock gates and buffers keep
# their threshold, so that the trees and the hold paths do not move.
set margin_ps  $::env(VT_SWAP_MARGIN_PS)
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]

proc path_cells {margin_ps} {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $margin_ps] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL"} { dict set cells [get_full_name $inst] $inst }
        }
    }
    return $cells
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Each round swaps the cells of every endpoint's worst path within the
# margin. A swap can leave a second path to the same endpoint the worst
# one, so the rounds repeat until the margin is met or no cell is left to
# swap.
set swap_rounds 6

set swapped 0
set rounds  0
for {set round 1} {$round <= $swap_rounds} {incr round} {
    set round_swapped 0
    dict for {name inst} [path_cells $margin_ps] {
        set master [[$inst cell] name]
        if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF|ICG|BUF|HB|TIE)} $master]} continue
        set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
        if {![llength [get_lib_cells -quiet */$twin]]} continue
        replace_cell $inst $twin
        puts "vt_swap: round $round $name $master to $twin"
        incr round_swapped
    }
    set rounds $round
    incr swapped $round_swapped
    set setup_round [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "vt_swap: round %d swapped %d cells, setup WNS %.1f ps" $round $round_swapped $setup_round]
    if {$round_swapped == 0 || $setup_round >= $margin_ps} break
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set record [open $report_dir/6_5_vt_swap.txt w]
puts $record [format "%-28s %10.1f" "margin ps"            $margin_ps]
puts $record [format "%-28s %10d"   "cells swapped"        $swapped]
puts $record [format "%-28s %10d"   "rounds"               $rounds]
puts $record [format "%-28s %10.1f" "setup WNS ps before"  $setup_before]
puts $record [format "%-28s %10.1f" "setup WNS ps after"   $setup_after]
puts $record [format "%-28s %10.1f" "hold WNS ps before"   $hold_before]
puts $record [format "%-28s %10.1f" "hold WNS ps after"    $hold_after]
close $record
write_timing_summary 6_5_vt_swap $report_dir

write_db $::env(STAGE_OUT)
