# ============================================================================
# sram_slew.tcl    Slew at every SRAM input pin
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

set nets {}
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [pin_net $pin]
        set slew [get_property $pin slew_max]
        if {$net ne ""} {
            lappend nets $net
        }
        puts $out [join [list sram_input [get_full_name $pin] [get_property $cell ref_name] \
            [get_property $pin lib_pin_name] [expr {$slew eq "" ? "none" : [format %.4f $slew]}] \
            [expr {$net eq "" ? "-" : [get_full_name $net]}]] "\t"]
    }
}
require_parasitics $nets sram_input

finish_session
