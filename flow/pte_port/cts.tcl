# ==============================================================================
# cts.tcl                       Clock tree, timing repair at SS and FF
# ==============================================================================

source $::env(FLOW_DIR)/pte_port/corners.tcl
source $::env(FLOW_DIR)/pte_port/reports.tcl
set report_dir $::env(STAGE_REPORTS)

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/pte_port/settings.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform estimates clock wires at 51 ohm/um, where the tree's M5 has 19.
set_wire_rc -clock -layer M5

# Ideal clock for the tree builder
set ::clock_tree_built 0
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers and costs hold buffers on every SRAM input. Their
# clock pins are taken off the root net here and joined to the register
# tree's nearest leaf net once it is built.
set block     [ord::get_db_block]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off [$clock_net getName]"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Each clock gate drives one wide register group and is the root of that
# group's own subtree. The buffers are LVT, as the flops are.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf               BUFx12_ASAP7_75t_L \
    -buf_list               {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Leaf nets of the ungated tree: nets below the root through buffers only,
# which drive register clock pins.
set leaf_nets {}
set pending [list $clock_net]
set seen [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
            set drives_registers 1
        }
    }
    if {$drives_registers} {
        lappend leaf_nets $net
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Each SRAM clock pin loads 25 fF, as much as fifty flops, so it gets a
# buffer of its own beside the pin. The buffer hangs on the net above the
# nearest leaf buffer, so that it stands in that buffer's level of the tree.
set sram_clock_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_clock_count  0
foreach iterm $macro_clock_pins {
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach net $leaf_nets {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [lrange [$driver getAvgXY] 1 2] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent_net [[[$best getInst] findITerm A] getNet]

    set name    sram_clock_$sram_clock_count
    set buffer  [odb::dbInst_create $block $sram_clock_master ${name}_buffer]
    set net     [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$pin_x - 2 * $dbu}] [expr {$pin_y - [$sram_clock_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr sram_clock_count
    puts [format "cts: %s/%s by %s from %s, leaf driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$buffer getName] [$parent_net getName] \
        [expr {double($best_distance) / $dbu}]]
}
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival, so the SDC
# is read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

file mkdir $report_dir
report_clock_skew -setup -digits 1 > $report_dir/5_cts_skew.txt
report_clock_skew -hold  -digits 1 >> $report_dir/5_cts_skew.txt
report_clock_latency -digits 1 > $report_dir/5_cts_latency.txt
write_clock_summary 5_1_cts_tree $report_dir
write_timing_summary 5_1_cts_tree $report_dir

# ------------------------------------------------------------------------------
# Timing repair at SS and FF
# ------------------------------------------------------------------------------

# Setup is repaired at SS and hold at both corners. The setup repair works
# on the worst path alone: over every failing endpoint it gained 3 ps in
# 12 minutes on paths of about 40 cells, which only the RTL can shorten.
# The hold margin of 10 ps covers the 4 to 6 ps by which hold inside a
# block reads worse in flat timing than alone. Hold repair may use the HB
# delay cells, which the placement settings keep out. With BUFx2 alone it
# took 7,622 buffers, most of them on scan inputs in the write issuer's
# queue and on the MAC RX registers, and the south-west corner rose to 95%
# cell density and overflowed in global route. With HB cells it took 4,444.
repair_timing -setup -repair_tns 0 -max_iterations 200
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_summary 5_cts $report_dir
write_clock_summary 5_cts $report_dir
report_clock_skew -setup -digits 1 >> $report_dir/5_cts_skew.txt
tee -file $report_dir/5_cts_area.txt [list report_design_area]

write_db $::env(STAGE_OUT)
