# ============================================================================
# handoff_model.tcl    Timing model of one mode at one corner
# ============================================================================

set design $env(DESIGN)

# Only this corner's libraries are read, because with several corners
# loaded the fast model takes the slow delays and hides hold misses.
set_thread_count $env(LAYOUT_THREADS)
foreach lib $env(LIB_FILES) {
    read_liberty $lib
}

read_db $env(VIEWS_SOURCE_DIR)/$design.odb
read_sdc $env(VIEW_SDC)
read_spef $env(VIEW_SPEF)

# The tool's own timing settings, so that the model times the block as flat
# timing does
source $env(VIEW_TIMING_HOOK)

write_timing_model -library_name $env(VIEW_LIBRARY) -cell_name $design $env(VIEW_MODEL)
