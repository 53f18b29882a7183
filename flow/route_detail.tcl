# ============================================================================
# route_detail.tcl    Decap cells and detailed routing
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)

read_db $out/7_global_route.odb
source $env(FLOW_DIR)/views.tcl
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Guards against npc.2
# ----------------------------------------------------------------------------
source $env(FLOW_DIR)/npc_guards.tcl
place_npc_guards

# ----------------------------------------------------------------------------
# Decap and fill cells
# ----------------------------------------------------------------------------
# The rows are filled ahead of the router, because decap cells placed later
# can break spacing to its wires. Fill cells take the gaps that are too
# narrow for a decap cell.
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect

source $env(FLOW_DIR)/checks.tcl
check_supplies

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Antennas that the drawn wires bring are cured with metal bridges, which
# add no cells to the full rows.
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -bridge_antennas \
    -output_drc $out/route_drc.rpt \
    -verbose 1

# The clock trunks are held to met4 and met5 at double width, where a bridge
# finds no room. What is left gets diodes from a second pass, which takes
# their sites from the decap and fill cells.
if {[check_antennas] > 0} {
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $out/route_drc.rpt \
        -verbose 1
}
check_antennas -report_file $out/antenna_detail.rpt
check_npc_guards

write_db $out/8_route.odb
