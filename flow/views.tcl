# ============================================================================
# views.tcl    Timing views and wire models for layout sessions
# ============================================================================

set_thread_count $env(LAYOUT_THREADS)

foreach lib $env(LIB_FILES) {
    read_liberty $lib
}

# Wire values per layer from the technology LEF
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met5}

# Wire estimates of the tool in use, where it has a better model
if {[info exists env(LAYOUT_VIEWS_HOOK)]} {
    source $env(LAYOUT_VIEWS_HOOK)
}
