# ============================================================================
# clock_arrival.tcl    Clock arrival at every register and SRAM clock pin
# ============================================================================

# ----------------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------------
foreach lef $env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $env(CLOCK_DEF)

# The constraints are read as the sign-off run reads them
set clock_tree_built 1
foreach sdc $env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Without extracted parasitics the placement estimate stands in, with the
# LEF's values for the layers that the flow gives signals and clocks.
if {$env(CLOCK_SPEF) eq "estimate"} {
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met4 met5}
    estimate_parasitics -placement
    set annotation "estimate"
} else {
    read_spef $env(CLOCK_SPEF)
    with_output_to_variable annotation {
        report_parasitic_annotation
    }
}

set out [open $env(CLOCK_OUT) w]
puts $out "corner\t$env(CLOCK_CORNER)"
puts $out "parasitics\t$env(CLOCK_SPEF)"
puts $out "annotation\t[string map {"\n" " "} [string trim $annotation]]"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}
proc centre {inst} {
    set box [$inst getBBox]
    return "[microns [expr {([$box xMin] + [$box xMax]) / 2}]]\t[microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# ----------------------------------------------------------------------------
# Clock source behind a net, through buffers and inverters
# ----------------------------------------------------------------------------
array set passes {}
proc passes_through {master} {
    if {![info exists ::passes($master)]} {
        set cell [get_lib_cells -quiet */$master]
        set ::passes($master) [expr {$cell ne "" &&
            ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $::passes($master)
}

array set source_of {}
proc clock_source {net} {
    set seen {}
    set result "undriven"
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::source_of($name)]} {
            set result $::source_of($name)
            break
        }
        lappend seen $name
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            set result "undriven"
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set result "port:[$bterm getName]"
                }
            }
            break
        }
        set inst [$driver getInst]
        if {![passes_through [[$inst getMaster] getName]]} {
            set result [$inst getName]
            break
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    foreach name $seen {
        set ::source_of($name) $result
    }
    return $result
}

# ----------------------------------------------------------------------------
# Register and SRAM clock pins
# ----------------------------------------------------------------------------
proc arrival {pin key} {
    set value [get_property $pin $key]
    return [expr {$value eq "" ? "none" : [format %.4f $value]}]
}

foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    puts $out [join [list clock [get_full_name $pin] [[$inst getMaster] getName] [centre $inst] \
        [clock_source [$iterm getNet]] [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise]] "\t"]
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
    if {[regexp {^u_clocks\.u_(mux|gate)_\w+\.} $name]} {
        set feed "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {A0 CLK}} {
                set feed [$iterm getNet]
            }
        }
        set fed_by [expr {$feed eq "NULL" ? "undriven" : [clock_source $feed]}]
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

puts $out "end"
close $out
