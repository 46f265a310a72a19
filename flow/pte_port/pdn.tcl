# ==============================================================================
# pdn.tcl                       Port partition taps and power grid
# ==============================================================================

source $::env(FLOW_DIR)/pte_port/views.tcl
set build_dir $::env(PORT_BUILD)

read_db $build_dir/2_1_macros.odb
source $::env(FLOW_DIR)/pte_port/settings.tcl

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Taps every 25 um keep each cell within 12.5 um of one in its own row. The
# 3 um halo beside the macros leaves the 6 um pin channels without rows, so
# no row stub too short for a strap via is left between two macros.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   3 \
    -halo_width_y   2

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# M1 and M2 rails on every row, M5 and M6 straps at 5.4 um, and the supply
# pins on M6 for the top's M7 to land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The SRAMs' supply rails run east-west on M4. The core straps cross an
# 8.4 um register file only once or twice, and the drop along its rails
# then reached 1.0% (the partition's share of the static IR limit), so
# each macro gets M5 straps of its own at 1.08 um, tied to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build_dir/2_2_grid.odb
