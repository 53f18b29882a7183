# ============================================================================
# handoff_layout.tcl    Abstract, netlists and parasitics of the final layout
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set views $env(VIEWS_DIR)
set design $env(DESIGN)

set_thread_count $env(LAYOUT_THREADS)
read_db $env(VIEWS_SOURCE_DIR)/$design.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The block routes on met1 to met5 all over its outline, so each layer in
# use is blocked over the whole die and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fill and tap cells have no timing view, so only the netlist with power
# pins keeps them.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$design.v
write_verilog -include_pwr_gnd $views/$design.pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
foreach {corner rules} $env(VIEW_RC_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $views/${design}_$corner.spef
}
