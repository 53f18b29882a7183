# ============================================================================
# clock_balance.tcl    Tap balance of clk_smp on extracted wires
# ============================================================================

# The clock tree stage balances the taps on global routes, which leave them
# up to 0.3 ns apart once the wires are drawn and extracted. The repair
# stage sources this file with extracted parasitics loaded and pads the
# taps again, or takes padding cells out of taps that came out late. The
# cells are placed and routed with the repair's own.

source $env(FLOW_DIR)/cts_trunk.tcl

# Nets that the last cell of each tap drives
proc clock_taps {} {
    global clock_branches
    set taps {}
    foreach {branch driver} [lrange $clock_branches 0 9] {
        foreach inst [clock_tree_cells [branch_net $driver]] {
            if {![regexp "^${branch}_tap_(\\d+)_\\d+\$" $inst -> index]} {
                continue
            }
            set net [driven_net [[ord::get_db_block] findInst $inst]]
            set last 1
            foreach iterm [input_loads $net] {
                if {[string match "${branch}_tap_${index}_*" [[$iterm getInst] getName]]} {
                    set last 0
                }
            }
            if {$last} {
                lappend taps $net
            }
        }
    }
    return $taps
}

# Padding cells in front of a tap, nearest the trunk first
proc tap_pads {net} {
    set pads {}
    set cell [net_driver $net]
    while {1} {
        set input [input_net $cell]
        if {$input eq "NULL"} {
            break
        }
        set feed [net_driver $input]
        if {$feed eq "NULL" || ![string match *_pad* [$feed getName]]} {
            break
        }
        set pads [linsert $pads 0 $feed]
        set cell $feed
    }
    return $pads
}

proc pad_delay {inst} {
    global pad_delays
    set master [[$inst getMaster] getName]
    foreach {cell delay} $pad_delays {
        if {$cell eq $master} {
            return $delay
        }
    }
    return 0.0
}

# An empty list would make the command strip every buffer of the design
proc remove_pad {pad} {
    set cells [get_cells -quiet [$pad getName]]
    if {[llength $cells] != 1} {
        error "padding cell [$pad getName] not found"
    }
    remove_buffers $cells
}

# Every tap aims at the latest tap as it would stand without padding, and
# the port taps at their own aim. The other taps aim no later than the port
# window allows, since the port registers must stay within it of the mean. A tap later than its aim
# has its padding cells, nearest the trunk first, taken out or swapped for
# the table's cell that brings it nearest the aim. An early tap gets cells
# from the table.
proc rebalance_taps {} {
    global balance_tolerance pad_delays
    set taps [clock_taps]
    set port_sinks [port_register_sinks {smp_* dec_*}]

    # Arrivals are taken at the larger over all scenes, so the shift mode's
    # clock muxes are cut while the functional clock is read
    set muxes [get_cells {u_clocks.u_mux_*.u_cell}]
    set_mode shift
    set_disable_timing $muxes
    set_mode func

    set means [dict create]
    set bare [dict create]
    set ports {}
    set total 0.0
    set count 0
    foreach net $taps {
        set name [$net getName]
        set sinks [branch_sinks $net]
        lassign [statistics [late_arrivals $sinks]] sinks_count low mean high
        dict set means $name $mean
        set padding 0.0
        foreach pad [tap_pads $net] {
            set padding [expr {$padding + [pad_delay $pad]}]
        }
        dict set bare $name [expr {$mean - $padding}]
        set held 0
        foreach iterm $sinks {
            incr held [expr {$iterm in $port_sinks}]
        }
        if {$held == [llength $sinks]} {
            lappend ports $name
        }
        set total [expr {$total + $mean * $sinks_count}]
        incr count $sinks_count
    }
    set_mode shift
    unset_disable_timing $muxes
    set_mode func

    set latest 0.0
    dict for {name value} $bare {
        if {$name ni $ports} {
            set latest [expr {max($latest, $value)}]
        }
    }
    set port_aim $::port_aim
    set latest [expr {min($latest, $port_aim + $::port_window - $::port_window_margin)}]
    puts [format "Clock balance on extracted wires: %d taps, %d port taps, aim %.3f ns, port aim %.3f ns" \
        [llength $taps] [llength $ports] $latest $port_aim]

    set ::trunk_cells {}
    set cells {}
    foreach net $taps {
        lappend cells [[net_driver $net] getName] {*}[lmap pad [tap_pads $net] {$pad getName}]
    }
    unset_dont_touch [get_cells $cells]
    set added 0
    set removed 0
    set resized 0
    foreach net $taps {
        set name [$net getName]
        set aim [expr {$name in $ports ? $port_aim : $latest}]
        set mean [dict get $means $name]
        foreach pad [tap_pads $net] {
            if {$mean <= $aim + $balance_tolerance} {
                break
            }
            set without [expr {$mean - [pad_delay $pad]}]
            set best [list "" [expr {abs($without - $aim)}]]
            foreach {cell delay} $pad_delays {
                if {abs($without + $delay - $aim) < [lindex $best 1]} {
                    set best [list $cell [expr {abs($without + $delay - $aim)}]]
                }
            }
            if {[lindex $best 1] >= abs($mean - $aim)} {
                break
            }
            if {[lindex $best 0] eq ""} {
                remove_pad $pad
                set mean $without
                incr removed
            } else {
                $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
                set mean [expr {$without + [pad_delay $pad]}]
                incr resized
            }
        }
        lassign [lrange $pad_delays end-1 end] slowest longest
        while {$aim - $mean > $longest + [lindex $pad_delays 1]} {
            pad_tap $net $slowest
            set mean [expr {$mean + $longest}]
            incr added
        }
        set best [list "" [expr {abs($mean - $aim)}]]
        foreach {cell delay} $pad_delays {
            set miss [expr {abs($mean + $delay - $aim)}]
            if {$miss < [lindex $best 1] && $mean + $delay <= $aim + $balance_tolerance} {
                set best [list $cell $miss]
            }
        }
        if {[lindex $best 0] ne ""} {
            pad_tap $net [lindex $best 0]
            incr added
        }
    }
    set cells {}
    foreach net $taps {
        lappend cells [[net_driver $net] getName] {*}[lmap pad [tap_pads $net] {$pad getName}]
    }
    set_dont_touch [get_cells $cells]
    puts [format "Clock balance: %d padding cells added, %d removed, %d resized" $added $removed $resized]
}
