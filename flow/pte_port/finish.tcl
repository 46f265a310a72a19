# ==============================================================================
# finish.tcl                    Final database, DEF, netlist and SPEF
# ==============================================================================

source $::env(FLOW_DIR)/pte_port/corners.tcl
source $::env(FLOW_DIR)/pte_port/reports.tcl
set report_dir $::env(STAGE_REPORTS)
set final      $::env(STAGE_FINAL)
file mkdir $report_dir

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/pte_port/settings.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------

# Port buffering left a few inner nets with their port's name (the port
# itself hangs on the buffer's output net). A netlist writer then joins the
# two, which reads as a loop and two drivers, so those nets are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        puts "finish: inner net [$net getName] renamed [$net getName]_inner"
        $net rename "[$net getName]_inner"
    }
}

# Everything is written before extraction, which drops the router's patches.
global_connect
write_db  $::env(STAGE_OUT)
write_def $final.def

# Fill and tap cells stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final.v

# ------------------------------------------------------------------------------
# Extracted timing at every corner
# ------------------------------------------------------------------------------

extract_for_corners $final.spef
write_timing_summary 7_final $report_dir
write_clock_summary  7_final $report_dir
report_clock_skew -setup -digits 1 > $report_dir/7_final_skew.txt
tee -file $report_dir/7_final_area.txt [list report_design_area]

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $report_dir/route.png
