# ============================================================================
# timing_session.tcl    Layout, views and parasitics of one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Views, layout and constraints
# ----------------------------------------------------------------------------
foreach lef $env(SESSION_LEFS) {
    read_lef $lef
}
foreach lib $env(SESSION_LIBS) {
    read_liberty $lib
}
read_def $env(SESSION_DEF)

# The constraints are read as the sign-off run reads them
set clock_tree_built 1
foreach sdc $env(SESSION_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $env(SESSION_OUT) w]
puts $out "corner\t$env(SESSION_CORNER)"
puts $out "parasitics\t$env(SESSION_SPEF)"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Without extracted parasitics the placement estimate stands in, with the
# LEF's values for the layers that the flow gives signals and clocks.
set estimated [expr {$env(SESSION_SPEF) eq "estimate"}]
if {$estimated} {
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met4 met5}
    estimate_parasitics -placement
} else {
    read_spef $env(SESSION_SPEF)
}

# Net of a pin or top-level port, or nothing
proc pin_net {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        set bterm [$::block findBTerm [get_full_name $pin]]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        return [expr {$net eq "NULL" ? "" : [sta::find_net [$net getName]]}]
    }
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "NULL" ? "" : $net}]
}

# Drivers that the timer finds without parasitics, by full name, with their
# nets. A partly annotated driver is followed by the loads that its network
# misses, indented one step further. Every line of the report is read, and
# one that matches no form is passed on as unparsed.
array set unannotated {}
array set unannotated_net {}
array set missed_loads {}
if {!$estimated} {
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set kind ""
    set driver ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set kind none
            set stated(none) $count
            set listed(none) 0
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set kind partial
            set stated(partial) $count
            set listed(partial) 0
        } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            set driver ""
            if {$pin eq "NULL"} {
                puts $out "unparsed\tno such pin or port: $line"
            } else {
                set driver [get_full_name $pin]
                set unannotated($driver) $kind
                set unannotated_net($driver) [pin_net $pin]
                set missed_loads($driver) {}
                incr listed($kind)
            }
        } elseif {$kind eq "partial" && $driver ne "" && [regexp {^  (\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                puts $out "unparsed\tno such pin or port: $line"
            } else {
                lappend missed_loads($driver) [get_full_name $pin]
            }
        } elseif {[string trim $line] ne ""} {
            puts $out "unparsed\t$line"
        }
    }
    foreach kind [array names stated] {
        puts $out "annotation\t$kind\t$stated($kind)\t$listed($kind)"
    }
}

# Driver pins and ports of a net, by full name
proc net_drivers {net} {
    set names {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend names [get_full_name $pin]
    }
    foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Nets that the session measures on must carry extracted parasitics. Each
# is written once, with the first purpose that asked for it.
array set required {}
proc require_parasitics {nets purpose} {
    if {$::estimated} {
        return
    }
    foreach net $nets {
        set name [get_full_name $net]
        if {[info exists ::required($name)]} {
            continue
        }
        set ::required($name) $purpose
        set drivers [net_drivers $net]
        set status [expr {$drivers eq "" ? "no driver" : "annotated"}]
        set loads {}
        foreach driver $drivers {
            if {[info exists ::unannotated($driver)]} {
                set status $::unannotated($driver)
                lappend loads {*}$::missed_loads($driver)
            }
        }
        puts $::out "required\t$purpose\t$name\t[join $drivers " "]\t$status\t[join $loads " "]"
    }
}

# The other drivers of the report, each with the reason that it carries no
# parasitics. A net that reaches any load but an antenna diode has no such
# reason.
proc finish_session {} {
    foreach driver [lsort [array names ::unannotated]] {
        set net $::unannotated_net($driver)
        if {$net ne "" && [info exists ::required([get_full_name $net])]} {
            continue
        }
        if {$net eq ""} {
            set reason "output without a net"
        } else {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set diodes 0
            foreach load $loads {
                set master [[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster]
                incr diodes [expr {[$master getType] eq "CORE_ANTENNACELL"}]
            }
            set ports 0
            foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
                incr ports [expr {[$bterm getIoType] ne "INPUT"}]
            }
            if {[llength $loads] == 0 && $ports == 0} {
                set reason "output net without loads"
            } elseif {$diodes == [llength $loads] && $ports == 0} {
                set reason "only antenna diode inputs"
            } else {
                set reason "unrecognized"
            }
        }
        set name [expr {$net eq "" ? "-" : [get_full_name $net]}]
        puts $::out "unannotated\t$::unannotated($driver)\t$driver\t$name\t$reason"
    }
    puts $::out "end"
    close $::out
}
