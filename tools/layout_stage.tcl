# ============================================================================
# layout_stage.tcl    One layout stage under the run record's checks
# ============================================================================

check_run $env(LAYOUT_CHECKS)
source $env(FLOW_DIR)/$env(LAYOUT_STAGE).tcl
