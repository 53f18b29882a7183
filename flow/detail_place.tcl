# ============================================================================
# detail_place.tcl    Legal placement in the rows
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)

read_db $out/4_global.odb
source $env(FLOW_DIR)/views.tcl
read_sdc $env(SDC_FILE)
set_dont_use $env(DONT_USE_CELLS)

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -instances [get_cells u_beam*] -left $beam_padding -right $beam_padding

estimate_parasitics -placement
detailed_placement
improve_placement
check_placement -verbose

source $env(FLOW_DIR)/checks.tcl
check_supplies

write_db $out/5_place.odb
write_def $out/5_place.def
write_verilog $out/5_place.v
