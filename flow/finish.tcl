# ============================================================================
# finish.tcl    Routed checks, final database, DEF and netlist
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)
set final $env(FINAL_DIR)
set design $env(DESIGN)

read_db $out/8_route.odb
source $env(FLOW_DIR)/views.tcl
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
source $env(FLOW_DIR)/checks.tcl
check_supplies
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

detailed_route -check_only -output_drc $final/route_drc.rpt
check_wiring
check_antennas -report_file $final/antenna.rpt

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
