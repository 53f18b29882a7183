# ============================================================================
# pdn.tcl    Rails, straps and SRAM supply connections
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)

read_db $out/1_floorplan.odb
set_thread_count $env(LAYOUT_THREADS)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name Core -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The met5 straps are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains Core -pins met5 -starts_with POWER
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4.0}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Only met5 crosses the macros, and it lands on their met4 supply rings.
define_pdn_grid -name sram_grid -macro -cells {sky130_sram_.*} -voltage_domains Core \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

source $env(FLOW_DIR)/checks.tcl
check_supplies

write_db $out/2_pdn.odb
