# ============================================================================
# clock_arrival.tcl    Clock arrival at every register and SRAM clock pin
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}
proc centre {inst} {
    set box [$inst getBBox]
    return "[microns [expr {([$box xMin] + [$box xMax]) / 2}]]\t[microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Every net from each clock port through buffers, muxes and gates to the
# register and SRAM clock pins. The walk goes on through an output that the
# timer counts in the clock network, and the timer's own clock nets are
# added to it, so that a net that either finds is required.
set clock_nets {}
set front {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [pin_net [sta::find_pin [get_full_name $port]]]
        if {$net eq ""} {
            error "clock port [get_full_name $port] has no net"
        }
        lappend front $net
    }
}
array set walked {}
while {[llength $front] > 0} {
    set front [lassign $front net]
    set name [get_full_name $net]
    if {[info exists walked($name)]} {
        continue
    }
    set walked($name) 1
    lappend clock_nets $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_register_clock]} {
            continue
        }
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            set next [pin_net $output]
            if {$next ne "" && [get_property $output clocks] ne ""} {
                lappend front $next
            }
        }
    }
}
set timer_only 0
foreach db_net [sta::find_all_clk_nets] {
    set net [sta::find_net [$db_net getName]]
    if {![info exists walked([get_full_name $net])]} {
        lappend clock_nets $net
        incr timer_only
    }
}
puts $out "clock_nets\t[array size walked]\t$timer_only"
require_parasitics $clock_nets clock

# ----------------------------------------------------------------------------
# Clock source and tap behind a net, through buffers and inverters
# ----------------------------------------------------------------------------
# The trunk builder names the cells of a rib <branch>_tap_<index>_<step>
# and the cells above the ribs <branch>_distribution_<index>. The net that
# the last of them drives is the tap that a leaf tree hangs from, or that an
# SRAM port gate sits on. The NAND of a port gate (<wrapper>.u_gate<port>)
# passes its region's clock from its A input, so the walk goes on from
# there and notes the gate for the nets below it.
array set passes {}
proc passes_through {master} {
    if {![info exists ::passes($master)]} {
        set cell [get_lib_cells -quiet */$master]
        set ::passes($master) [expr {$cell ne "" &&
            ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $::passes($master)
}

proc port_gate_of {inst} {
    if {[regexp {^(.+\.u_gate[01])\.u_nand$} [$inst getName] -> gate] &&
        [string match sky130_fd_sc_hd__nand2_* [[$inst getMaster] getName]]} {
        return $gate
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

array set branch_of {}
proc clock_branch {net} {
    set seen {}
    set result {undriven - -}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::branch_of($name)]} {
            set result $::branch_of($name)
            break
        }
        set inst [net_driver $net]
        if {$inst eq ""} {
            lappend seen [list $name "" ""]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set result [list "port:[$bterm getName]" - -]
                }
            }
            break
        }
        set gate [port_gate_of $inst]
        lappend seen [list $name [$inst getName] $gate]
        if {$gate ne ""} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {![passes_through [[$inst getMaster] getName]]} {
            set result [list [$inst getName] - -]
            break
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    if {$seen eq ""} {
        return $result
    }
    lassign $result source tap port_gate
    foreach entry [lreverse $seen] {
        lassign $entry name driver gate
        if {[regexp {^[a-z]+_(tap_\d+_\d+|distribution_\d+)$} $driver]} {
            set tap $name
        }
        if {$gate ne ""} {
            set port_gate $gate
        }
        set ::branch_of($name) [list $source $tap $port_gate]
    }
    return $::branch_of([lindex $seen 0 0])
}

# ----------------------------------------------------------------------------
# Register and SRAM clock pins
# ----------------------------------------------------------------------------
# Rising clock edge at a clock pin, late or early, from the clock's own
# paths. The latch of a regional gate passes its enable into the tree as
# data, and the pin's arrival properties count that data too.
proc arrival {pin side} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock]} {
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
            set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
        }
    }
    $paths finish
    return [expr {$found eq "" ? "none" : [format %.4f $found]}]
}

proc clock_record {kind pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [clock_branch [$iterm getNet]] source tap gate
    puts $::out [join [list $kind [get_full_name $pin] [[$inst getMaster] getName] [centre $inst] \
        $source $tap [arrival $pin max] [arrival $pin min] $gate] "\t"]
}

set sram_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    clock_record clock $pin
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        lappend sram_clock_pins $pin
    }
}

# Enable pins of the gate latches, kept apart from the edge-triggered pins
foreach pin [all_registers -level_sensitive -clock_pins] {
    clock_record latch $pin
}

# ----------------------------------------------------------------------------
# SRAM read ports and their capture registers
# ----------------------------------------------------------------------------
# A capture register takes a dout bit of the port on its data pin, directly
# or through buffers that the repair stages added. Antenna diodes on the way
# are passed over.
array set data_pin {}
foreach pin [all_registers -edge_triggered -data_pins] {
    set data_pin([get_full_name $pin]) 1
}

foreach clock_pin $sram_clock_pins {
    set macro [get_cells -of_objects $clock_pin]
    if {![regexp {^clk(\d+)$} [get_property $clock_pin lib_pin_name] -> port]} {
        error "[get_full_name $clock_pin]: SRAM clock pin without a port number"
    }
    set read_bits 0
    set captured_bits 0
    set logic_loads 0
    set captures {}
    foreach dout [get_pins -of_objects $macro -filter "direction == output"] {
        if {![string match "dout$port\\\[*" [get_property $dout lib_pin_name]]} {
            continue
        }
        set front [pin_net $dout]
        if {$front eq "" || [llength [get_pins -quiet -of_objects $front -filter "direction == input"]] == 0} {
            continue
        }
        incr read_bits
        set captured 0
        while {[llength $front] > 0} {
            set front [lassign $front net]
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[info exists data_pin([get_full_name $load])]} {
                    set captured 1
                    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                        dict set captures [get_full_name $pin] 1
                    }
                } elseif {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "CORE_ANTENNACELL"} {
                    continue
                } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                    set next [pin_net [get_pins -of_objects $cell -filter "direction == output"]]
                    if {$next ne ""} {
                        lappend front $next
                    }
                } else {
                    incr logic_loads
                }
            }
        }
        incr captured_bits $captured
    }
    puts $out [join [list sram_port [get_full_name $clock_pin] $read_bits $captured_bits $logic_loads] "\t"]
    foreach pin [dict keys $captures] {
        puts $out "capture\t[get_full_name $clock_pin]\t$pin"
    }
}

# ----------------------------------------------------------------------------
# SRAM port gates
# ----------------------------------------------------------------------------
# Each SRAM clock pin with the port gate that should drive it, and the
# branch and tap of that gate's NAND A and latch GATE_N
foreach clock_pin $sram_clock_pins {
    set wrapper [regsub {\.u_macro$} [[[sta::sta_to_db_pin $clock_pin] getInst] getName] ""]
    regexp {^clk(\d+)$} [get_property $clock_pin lib_pin_name] -> port
    set gate $wrapper.u_gate$port
    set fields [list port_gate [get_full_name $clock_pin] $gate]
    foreach {part pin} {u_nand A u_latch GATE_N} {
        set inst [$block findInst $gate.$part]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL"} {
            lappend fields "no $part $pin" -
        } else {
            lappend fields {*}[lrange [clock_branch [$iterm getNet]] 0 1]
        }
    }
    puts $out [join $fields "\t"]
}

# ----------------------------------------------------------------------------
# Sample and decoder port registers
# ----------------------------------------------------------------------------
array set register {}
foreach inst [all_registers -edge_triggered -cells] {
    set register([get_full_name $inst]) 1
}
set inputs [get_ports -filter "direction == input" {smp_* dec_*}]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[info exists register($inst)]} {
        puts $out "port_register\tin\t$inst\t[get_full_name $pin]"
    }
}
set outputs [get_ports -filter "direction == output" {smp_* dec_*}]
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin direction] eq "input" || [get_property $pin direction] eq "output"} {
        set inst [get_full_name [get_cells -quiet -of_objects $pin]]
        if {[info exists register($inst)]} {
            puts $out "port_register\tout\t$inst\t[get_full_name $pin]"
        }
    }
}

# ----------------------------------------------------------------------------
# Root, clock muxes and regional gates
# ----------------------------------------------------------------------------
set port [$block findBTerm clk_smp]
if {$port ne "NULL"} {
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        puts $out "root\tclk_smp\t[microns [expr {([$box xMin] + [$box xMax]) / 2}]]\t[microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    # A gate built from a latch and a NAND takes the clock on the latch's
    # GATE_N and the NAND's A; its inverter is fed by the NAND, and its
    # enable OR is logic, not clock
    if {[regexp {^u_clocks\.u_(mux|gate)_\w+\.} $name] && ![regexp {\.u_enable$} $name]} {
        set feed "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {A0 CLK GATE_N A}} {
                set feed [$iterm getNet]
            }
        }
        set fed_by [expr {$feed eq "NULL" ? "undriven" : [lindex [clock_branch $feed] 0]}]
        puts $out "trunk\t$name\t[[$inst getMaster] getName]\t[centre $inst]\t$fed_by"
    }
}

# Cells between the clk_smp port and its mux
set mux [$block findInst u_clocks.u_mux_smp.u_cell]
if {$mux ne "NULL"} {
    set net [[$mux findITerm A0] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        puts $out "trunk\t[$inst getName]\t[[$inst getMaster] getName]\t[centre $inst]\tinput"
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

finish_session
