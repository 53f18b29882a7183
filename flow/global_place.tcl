# ============================================================================
# global_place.tcl    Global placement, scan stitching and port buffers
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)

read_db $out/3_scan.odb
source $env(FLOW_DIR)/views.tcl
read_sdc $env(SDC_FILE)

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set_placement_padding -instances [get_cells u_beam*] -left $beam_padding -right $beam_padding
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $env(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# Ports held by case analysis get no buffer from buffer_ports. Behind its
# own buffer scan_en is an inner net, which repair_design builds a tree for.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $port] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
repair_design
report_design_area

source $env(FLOW_DIR)/checks.tcl
check_supplies
check_constraints

write_db $out/4_global.odb
write_def $out/4_global.def
write_verilog $out/4_global.v
