# ============================================================================
# cts_trunk.tcl    Clock branches, trunks, taps and arrivals
# ============================================================================

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# The branch roots of clk_smp, clk_host and clk_ring, by the cell that drives
# each one. The ungated branch is what the clk_smp mux drives besides the
# four gates.
set clock_branches {
    sample      u_clocks.u_gate_sample.u_cell
    correlator  u_clocks.u_gate_correlator.u_cell
    beam        u_clocks.u_gate_beam.u_cell
    tracker     u_clocks.u_gate_tracker.u_cell
    ungated     u_clocks.u_mux_smp.u_cell
    clk_host    u_clocks.u_mux_host.u_cell
    clk_ring    u_clocks.u_mux_ring.u_cell
}
set region_gates [lrange $clock_branches 0 7]

proc clock_repeater {inst} {
    return [regexp {__(clk)?(buf|inv|dlygate|clkdlybuf|dlymetal|bufbuf)} [[$inst getMaster] getName]]
}

proc clock_gate {inst} {
    return [regexp {__sdlclkp} [[$inst getMaster] getName]]
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc branch_net {name} {
    return [driven_net [[ord::get_db_block] findInst $name]]
}

# Clock pins below a net, through buffers and inverters but not gates
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[clock_repeater $inst]} {
            lappend sinks {*}[branch_sinks [driven_net $inst]]
        } elseif {![clock_gate $inst]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Buffers and inverters of the tree below a net, by name
proc clock_tree_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [clock_repeater $inst]} {
            lappend cells [$inst getName] {*}[clock_tree_cells [driven_net $inst]]
        }
    }
    return $cells
}

proc sink_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_macro_pin {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK"}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc sink_location {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late rising arrival at each clock pin, derated, as the timer gives it
proc late_arrivals {sinks} {
    set arrivals {}
    foreach iterm $sinks {
        lappend arrivals [get_property [get_pins [sink_name $iterm]] arrival_max_rise]
    }
    return $arrivals
}

proc statistics {values} {
    if {[llength $values] == 0} {
        return {0 0 0 0}
    }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    return [list [llength $sorted] [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Sinks are binned on a square grid of the given span. A bin with fewer
# than the given count joins the nearest bin that has enough, so that few
# leaf trees are built for stray registers. Each tap stands at the centre
# of its sinks and returns as {x y sinks}.
proc tap_clusters {sinks span least} {
    set bins [dict create]
    foreach iterm $sinks {
        lassign [sink_location $iterm] x y
        dict lappend bins "[expr {int(floor($x / $span))}],[expr {int(floor($y / $span))}]" [list $x $y $iterm]
    }

    set large {}
    set small {}
    dict for {key members} $bins {
        if {[llength $members] >= $least} {
            lappend large $members
        } else {
            lappend small $members
        }
    }
    if {[llength $large] == 0} {
        set large [list [concat {*}$small]]
        set small {}
    }

    foreach members $small {
        lassign [centre $members] x y
        set best 0
        set nearest inf
        for {set index 0} {$index < [llength $large]} {incr index} {
            lassign [centre [lindex $large $index]] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $index
            }
        }
        lset large $best [concat [lindex $large $best] $members]
    }

    set taps {}
    foreach members $large {
        lassign [centre $members] x y
        set pins {}
        foreach member $members {
            lappend pins [lindex $member 2]
        }
        lappend taps [list $x $y $pins]
    }
    return [lsort -real -index 0 $taps]
}

proc centre {members} {
    set sx 0.0
    set sy 0.0
    foreach member $members {
        set sx [expr {$sx + [lindex $member 0]}]
        set sy [expr {$sy + [lindex $member 1]}]
    }
    return [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------
# Macro outlines grown by the halo, where no trunk cell may stand
proc macro_keepouts {halo} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
                [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
        }
    }
    return $boxes
}

# A point inside a keep-out moves to the nearer of its west and east edges
proc clear_point {x y} {
    foreach box $::trunk_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
        }
    }
    return [list $x $y]
}

# One trunk cell placed at x y, driven from net. Returns its output net.
proc trunk_cell {net master x y name} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [clear_point $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    return $output
}

proc move_sinks {sinks net} {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}

# ----------------------------------------------------------------------------
# Trunk and ribs of one branch
# ----------------------------------------------------------------------------
# The trunk runs east along the row of its first cell, an inverter every
# stage length. Each tap is fed by a rib that leaves a trunk inverter
# through a small inverter of its own, so that the trunk drives no long
# side wires, and which drives the tap itself where the tap is near. The
# rib takes the trunk inverter that reaches its tap through
# the fewest inverters, the polarity included: the trunk inverters
# alternate, so a tap takes a neighbour of the nearest one rather than an
# extra inverter. A rib runs north or south first and then east or west,
# so that it crosses a macro only on the horizontal layer, and has an
# inverter every stage length. Returns the tap nets.
proc build_trunk {branch net head_cell head_x head_y taps} {
    global trunk_cell trunk_branch_cell trunk_stage
    set head [trunk_cell $net $head_cell $head_x $head_y ${branch}_trunk_0]

    set east $head_x
    foreach tap $taps {
        set east [expr {max($east, [lindex $tap 0])}]
    }
    set nodes [list [list $head_x $head]]
    set stage 0
    set x $head_x
    while {$x + $trunk_stage / 2 < $east} {
        incr stage
        set x [expr {min($x + $trunk_stage, $east)}]
        set node [trunk_cell [lindex [lindex $nodes end] 1] $trunk_cell $x $head_y ${branch}_trunk_$stage]
        lappend nodes [list $x $node]
    }

    set tap_nets {}
    set index 0
    foreach tap $taps {
        lassign $tap tap_x tap_y sinks
        set best ""
        for {set node 0} {$node < [llength $nodes]} {incr node} {
            set node_x [lindex [lindex $nodes $node] 0]
            set length [expr {abs($tap_y - $head_y) + abs($tap_x - $node_x)}]
            set count [expr {$length < $trunk_stage / 3 ? 0 : max(1, int(ceil($length / $trunk_stage)))}]
            if {($node + $count) % 2 == 1} {
                incr count
            }
            set cost [expr {$node + $count + $length / $trunk_stage / 10.0}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $node $count]
            }
        }
        lassign $best cost node count
        lassign [lindex $nodes $node] node_x feed
        set feed [trunk_cell $feed $trunk_branch_cell $node_x $head_y ${branch}_tap_${index}_0]

        set rise [expr {abs($tap_y - $head_y)}]
        set run [expr {abs($tap_x - $node_x)}]
        for {set step 1} {$step <= $count} {incr step} {
            set along [expr {($rise + $run) * $step / $count}]
            if {$along <= $rise} {
                set x $node_x
                set y [expr {$head_y + ($tap_y > $head_y ? $along : -$along)}]
            } else {
                set x [expr {$node_x + ($tap_x > $node_x ? 1 : -1) * ($along - $rise)}]
                set y $tap_y
            }
            set feed [trunk_cell $feed $trunk_cell $x $y ${branch}_tap_${index}_$step]
        }
        move_sinks $sinks $feed
        lappend tap_nets $feed
        incr index
    }
    return $tap_nets
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Clock pins of the registers that the given ports reach or are reached
# from. Clock gate enables are not registers and are left out.
proc port_register_sinks {patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set ends {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
        lappend ends [get_property $path startpoint]
    }
    set sinks [dict create]
    foreach pin $ends {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[clock_gate $inst] || ![[$inst getMaster] isSequential]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set sinks $iterm 1
            }
        }
    }
    return [dict keys $sinks]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Mean late arrival at each tap's sinks, by tap net
proc tap_means {tap_nets} {
    estimate_parasitics -placement
    set means [dict create]
    foreach net $tap_nets {
        set values [late_arrivals [branch_sinks $net]]
        dict set means [$net getName] [list [lindex [statistics $values] 2] [llength $values]]
    }
    return $means
}

proc report_taps {tap_nets port_nets} {
    set means [tap_means $tap_nets]
    set aims [tap_aims $means $port_nets]
    puts [format "%-26s %6s %8s %8s %8s %8s" tap sinks x y mean aim]
    dict for {name entry} $means {
        set box [[net_driver [[ord::get_db_block] findNet $name]] getBBox]
        puts [format "%-26s %6d %8.0f %8.0f %8.3f %8.3f" $name [lindex $entry 1] [microns [$box xMin]] \
            [microns [$box yMin]] [lindex $entry 0] [dict get $aims $name]]
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A delay cell in front of the inverter that drives the tap
proc pad_tap {net cell} {
    set driver [net_driver $net]
    set input ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set input [sink_name $iterm]
        }
    }
    set box [$driver getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $input] -location $location \
        -buffer_name [$driver getName]_pad -net_name [$driver getName]_pad]
    lappend ::trunk_cells [[ord::get_db_block] findInst [get_full_name $pad]]
}

# Taps early by more than the window get the padding cell whose delay
# brings them nearest to the middle of the window, round by round, so that
# each round corrects the last. Port taps aim at the lead before the mean
# of all sinks instead. What is left under a padding cell is trimmed by
# the size of the tap inverter, each size tried on every such tap at once.
proc balance_taps {tap_nets port_nets} {
    global balance_tolerance pad_delays tap_trim_cells
    for {set round 1} {$round <= 8} {incr round} {
        set means [tap_means $tap_nets]
        set padded 0
        dict for {name aim} [tap_aims $means $port_nets] {
            set mean [lindex [dict get $means $name] 0]
            if {$mean >= $aim - $balance_tolerance} {
                continue
            }
            # The slowest cell as often as it fits, then the nearest one
            lassign [lrange $pad_delays end-1 end] slowest longest
            while {$aim - $mean > $longest + [lindex $pad_delays 1]} {
                pad_tap [[ord::get_db_block] findNet $name] $slowest
                set mean [expr {$mean + $longest}]
            }
            set best [list "" [expr {abs($mean - $aim)}]]
            foreach {cell delay} $pad_delays {
                set miss [expr {abs($mean + $delay - $aim)}]
                if {$miss < [lindex $best 1]} {
                    set best [list $cell $miss]
                }
            }
            if {[lindex $best 0] ne ""} {
                pad_tap [[ord::get_db_block] findNet $name] [lindex $best 0]
            }
            incr padded
        }
        puts [format "Balance round %d: %d taps padded" $round $padded]
        if {$padded == 0} {
            break
        }
    }

    set means [tap_means $tap_nets]
    set aims [tap_aims $means $port_nets]
    set trimmed [dict create]
    dict for {name aim} $aims {
        set mean [lindex [dict get $means $name] 0]
        if {$mean < $aim - $balance_tolerance} {
            set driver [net_driver [[ord::get_db_block] findNet $name]]
            dict set trimmed $name [list [$driver getMaster] [expr {abs($mean - $aim)}]]
        }
    }
    foreach cell $tap_trim_cells {
        set master [[ord::get_db] findMaster $cell]
        dict for {name entry} $trimmed {
            [net_driver [[ord::get_db_block] findNet $name]] swapMaster $master
        }
        set means [tap_means [lmap name [dict keys $trimmed] {[ord::get_db_block] findNet $name}]]
        dict for {name entry} $trimmed {
            set miss [expr {abs([lindex [dict get $means $name] 0] - [dict get $aims $name])}]
            if {$miss < [lindex $entry 1]} {
                dict set trimmed $name [list $master $miss]
            }
        }
    }
    dict for {name entry} $trimmed {
        [net_driver [[ord::get_db_block] findNet $name]] swapMaster [lindex $entry 0]
    }
    puts [format "Balance trim: %d tap inverters sized" [dict size $trimmed]]
}

# The aim of each tap: the middle of the window below the latest tap that
# no port register holds, or for a port tap the lead before the mean of all
# sinks, but never earlier than that tap already is
proc tap_aims {means port_nets} {
    global balance_window port_lead
    set latest 0.0
    set total 0.0
    set count 0
    dict for {name entry} $means {
        lassign $entry mean sinks
        if {$name ni $port_nets} {
            set latest [expr {max($latest, $mean)}]
        }
        set total [expr {$total + $mean * $sinks}]
        incr count $sinks
    }
    set aims [dict create]
    dict for {name entry} $means {
        set mean [lindex $entry 0]
        if {$name in $port_nets} {
            set aim [expr {$total / $count - $port_lead}]
        } elseif {$mean < $latest - $balance_window} {
            set aim [expr {$latest - $balance_window / 2}]
        } else {
            set aim $mean
        }
        dict set aims $name $aim
    }
    return $aims
}
