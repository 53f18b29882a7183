# ============================================================================
# clock_pin_slew.tcl    Slew at every clock pin, and in the clock network
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

# Largest slew of a pin's rising and falling transitions, in ns, at the
# session's corner, or "none" where the timer has none
proc slew_ns {pin} {
    set found ""
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && [string is double -strict $value]} {
            set found [expr {$found eq "" ? $value : max($found, $value)}]
        }
    }
    return [expr {$found eq "" ? "none" : [format %.5f $found]}]
}

# Clock pins of edge-triggered registers, latches and SRAMs, with the net
# that drives each, which must carry extracted parasitics
set nets {}
foreach {kind pins} [list register [all_registers -edge_triggered -clock_pins] \
                         latch [all_registers -level_sensitive -clock_pins]] {
    foreach pin $pins {
        set net [pin_net $pin]
        if {$net ne ""} {
            lappend nets $net
        }
        set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
        puts $out [join [list pin $kind [get_full_name $pin] $master [join $clocks " "] [slew_ns $pin] $net_name] "\t"]
    }
}
require_parasitics $nets clock

# Every other input pin in the clock network: buffers, gates and muxes
foreach net [sta::find_all_clk_nets] {
    set net [sta::find_net [$net getName]]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_register_clock]} {
            continue
        }
        set cell [get_cells -of_objects $load]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        puts $out [join [list network [get_full_name $load] $master [slew_ns $load]] "\t"]
    }
}

finish_session
