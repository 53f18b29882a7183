# ============================================================================
# clock_balance.tcl    Tap balance of clk_smp on extracted wires
# ============================================================================

# The clock tree stage balances the taps on global routes, which leave them
# up to 0.3 ns apart once the wires are drawn and extracted. The repair
# stage sources this file with extracted parasitics loaded and pads the
# taps again, or takes padding cells out of taps that came out late. The
# cells are placed and routed with the repair's own.

source $env(FLOW_DIR)/cts_trunk.tcl

# Nets that the last cell of each tap drives, and that of each SRAM port
# gate's NAND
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
    foreach inst [[ord::get_db_block] getInsts] {
        if {[port_gate_part $inst] eq "nand"} {
            lappend taps [driven_net $inst]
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

# The tap's cell, its padding cells and every cell that hangs on the nets
# between them, such as a tap cell's split copy, all of which the padding
# repairs may rewire
proc tap_cells {net} {
    set driver [net_driver $net]
    set cells [list [$driver getName]]
    foreach cell [concat [list $driver] [tap_pads $net]] {
        lappend cells [$cell getName]
        set input [input_net $cell]
        if {$input ne "NULL"} {
            foreach iterm [input_loads $input] {
                lappend cells [[$iterm getInst] getName]
            }
        }
    }
    return [lsort -unique $cells]
}

proc table_delay {inst} {
    global pad_delays
    set master [[$inst getMaster] getName]
    foreach {cell delay} $pad_delays {
        if {$cell eq $master} {
            return $delay
        }
    }
    return 0.0
}

# A padding cell's delay as timed on the extracted wires, or the table's
# where the timer has none. The table's figures were up to 0.2 ns off the
# timed ones behind the slow edges at the ends of trunk wires.
proc pad_delay {inst} {
    set name [$inst getName]
    set input [clock_arrival [get_pins $name/A]]
    set output [clock_arrival [get_pins $name/X]]
    if {[string is double -strict $input] && [string is double -strict $output]} {
        return [expr {$output - $input}]
    }
    return [table_delay $inst]
}

# Ratio of the timed delay to the table's, by which the table's figures
# are scaled where another cell takes this one's place
proc pad_scale {inst} {
    set table [table_delay $inst]
    if {$table <= 0.0} {
        return 1.0
    }
    return [expr {min(1.5, max(0.7, [pad_delay $inst] / $table))}]
}

# Mean arrival of a tap's pins as timed now. A swapped padding cell can
# land well past its table delay (run r38), so a swap is timed at once.
proc tap_mean {net} {
    return [lindex [statistics [late_arrivals [branch_sinks $net]]] 2]
}

# An empty list would make the command strip every buffer of the design
proc remove_pad {pad} {
    set cells [get_cells -quiet [$pad getName]]
    if {[llength $cells] != 1} {
        error "padding cell [$pad getName] not found"
    }
    remove_buffers $cells
}

# Slew at the clock pins below each repeater that drives clock pins itself
proc leaf_slew {inst} {
    set slew 0.0
    set net [driven_net $inst]
    if {$net eq "NULL"} {
        return $slew
    }
    foreach iterm [input_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [$master getType] ne "BLOCK"} {
            set slew [expr {max($slew, [get_property [get_pins [sink_name $iterm]] slew_max])}]
        }
    }
    return $slew
}

# Worst slew at the register clock pins of every clock branch
proc worst_leaf_slew {} {
    global clock_branches
    set block [ord::get_db_block]
    set worst 0.0
    foreach {branch driver} $clock_branches {
        foreach name [clock_tree_cells [branch_net $driver]] {
            set worst [expr {max($worst, [leaf_slew [$block findInst $name]])}]
        }
    }
    return $worst
}

# A cell that drives register clock pins at more than the slew that the
# clock-pin limit at typical allows at ss is swapped for the strongest cell
# of its function, and kept so where that lowers the slew. Where the slew
# is still over, the cells above it up to the tap are tried alike, since a
# slow input edge passes through, and then the cell or its driver is split
# in two. The new nets are judged on the next round's extraction. Returns
# the count.
proc sharpen_leaves {} {
    global clock_branches clock_pin_slew clock_input_slew
    set block [ord::get_db_block]
    set count 0
    set split 0
    set split_cells {}
    set worst 0.0
    foreach {branch driver} $clock_branches {
        foreach name [clock_tree_cells [branch_net $driver]] {
            set leaf [$block findInst $name]
            set slew [leaf_slew $leaf]
            set inst $leaf
            while {$slew > $clock_pin_slew && $inst ne "NULL" && [clock_repeater $inst]} {
                set master [strong_master $inst]
                if {$master ne ""} {
                    set old [$inst getMaster]
                    swap_master $inst $master
                    set after [leaf_slew $leaf]
                    if {$after < $slew - 0.001} {
                        incr count
                        set slew $after
                    } else {
                        swap_master $inst $old
                    }
                }
                set inst [net_driver [input_net $inst]]
            }
            if {$slew > $clock_pin_slew} {
                set driver [net_driver [input_net $leaf]]
                if {[input_slew $leaf] > $clock_input_slew && [clock_repeater $driver]
                    && $driver ni $split_cells} {
                    set target $driver
                } else {
                    set target $leaf
                }
                if {$target ni $split_cells} {
                    lappend split_cells $target
                    set copy [split_cell $target]
                    if {$copy ne "NULL"} {
                        lappend split_cells $copy
                        incr split
                    }
                }
            }
            set worst [expr {max($worst, $slew)}]
        }
    }
    puts [format "Clock pins: %d cells split in two" $split]
    puts [format "Clock pins: %d cells swapped for stronger ones, worst register clock-pin slew %.3f ns at ss against %.3f ns" \
        $count $worst $clock_pin_slew]
    return $count
}

# A cell whose clock pins are still over the bar with the strongest cells
# above it is cloned, or its driver is where the edge already comes in
# slow: the copy takes the half of the cell's loads on one side of their
# median along the longer side of their box, stands at their centre, and
# hangs on the same input net, so that the pins keep their depth in the
# tree. Returns the clone.
proc split_cell {inst} {
    set block [ord::get_db_block]
    set net [driven_net $inst]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [input_loads $net] {
        lassign [sink_location $iterm] x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    if {[llength $loads] < 2} {
        return NULL
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set loads [lsort -real -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set name [$inst getName]_split[incr ::clock_splits]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect [input_net $inst]
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    set x 0.0
    set y 0.0
    foreach entry $moved {
        set load [[lindex $entry 0] getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $output
        $load setDoNotTouch $kept
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    $copy setLocation [expr {round($x / [llength $moved] * $units)}] [expr {round($y / [llength $moved] * $units)}]
    $copy setOrient [$inst getOrient]
    $copy setPlacementStatus PLACED
    $inst setDoNotTouch $kept
    $copy setDoNotTouch $kept
    return $copy
}

proc input_slew {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [get_property [get_pins [sink_name $iterm]] slew_max]
        }
    }
    return 0.0
}

# Every tap aims at the latest tap as it would
# stand without padding, and the port taps at their own aim. The other
# taps aim no later than the insertion aim, and no later than the port
# window allows, since the port registers must stay within it of the mean.
# A tap later than its aim without padding gets stronger cells. A tap
# later than its aim has its padding cells, nearest the trunk first, taken
# out or swapped for the table's cell that brings it nearest the aim. An
# early tap gets cells from the table.
# Every swap is timed at once and kept only where the tap ends nearer its
# aim, an early tap never past the tolerance and a late tap no more than
# the balance window early. Some taps lie between two table cells that are
# further apart than the tolerance, and without these bounds the late and
# early steps undid each other's swaps in every round. The count returned
# is of the cells that the call changed. Each padding cell is resized at
# most once over the rounds: a tap that sits at the edge of its band can
# cross it again by a picosecond when its nets are routed anew, and its
# cell then flipped between two sizes in every round (runs/release_1_6.rst).
set balance_resized [dict create]

proc rebalance_taps {} {
    global balance_tolerance balance_window pad_delays
    set taps [clock_taps]
    set port_sinks [port_register_sinks {smp_* dec_*}]

    set masters [dict create]
    foreach net $taps {
        foreach pad [tap_pads $net] {
            dict set masters [$pad getName] [[$pad getMaster] getName]
        }
    }

    # Arrivals are taken at the larger over all scenes, so the shift mode's
    # clock muxes are cut while the functional clock is read
    set muxes [get_cells {u_clocks.u_mux_*.u_cell}]
    set_mode shift
    set_disable_timing $muxes
    set_mode func

    set means [dict create]
    set bare [dict create]
    set peaks [dict create]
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
        dict set peaks $name [expr {$high - $padding}]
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
    set port_aim $::port_aim
    set aim [expr {min($::insertion_aim, $port_aim + $::port_window - $::port_window_margin)}]

    # Taps whose latest pin stands later than the aim without padding get
    # stronger cells first, and the aim is then the latest tap, if that is
    # earlier
    set speeded 0
    set faster 0
    foreach net $taps {
        set name [$net getName]
        if {$name ni $ports && [dict get $peaks $name] > $aim + $balance_tolerance} {
            set swapped [speed_tap $net $aim]
            if {$swapped > 0} {
                incr faster
                incr speeded $swapped
                set mean [lindex [statistics [late_arrivals [branch_sinks $net]]] 2]
                dict set bare $name [expr {[dict get $bare $name] + $mean - [dict get $means $name]}]
                dict set means $name $mean
            }
        }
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
    set latest [expr {min($latest, $aim)}]
    puts [format "Clock balance on extracted wires: %d taps, %d port taps, %d cells of %d late taps made stronger, aim %.3f ns, port aim %.3f ns" \
        [llength $taps] [llength $ports] $speeded $faster $latest $port_aim]

    set ::trunk_cells {}
    set cells [lsort -unique [concat {*}[lmap net $taps {tap_cells $net}]]]
    unset_dont_touch [get_cells $cells]
    set added 0
    set removed 0
    foreach net $taps {
        set name [$net getName]
        set aim [expr {$name in $ports ? $port_aim : $latest}]
        set mean [dict get $means $name]
        foreach pad [tap_pads $net] {
            if {$mean <= $aim + $balance_tolerance} {
                break
            }
            set without [expr {$mean - [pad_delay $pad]}]
            set scale [pad_scale $pad]
            set best [list "" [expr {abs($without - $aim)}]]
            foreach {cell delay} $pad_delays {
                set delay [expr {$delay * $scale}]
                if {abs($without + $delay - $aim) < [lindex $best 1]} {
                    set best [list $cell [expr {abs($without + $delay - $aim)}]]
                }
            }
            set before [[$pad getMaster] getName]
            if {[dict exists $::balance_resized [$pad getName]]} {
                continue
            }
            if {[lindex $best 1] >= abs($mean - $aim) || [lindex $best 0] eq $before} {
                break
            }
            if {[lindex $best 0] eq ""} {
                remove_pad $pad
                set mean $without
                incr removed
            } else {
                $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
                set moved [tap_mean $net]
                if {abs($moved - $aim) < abs($mean - $aim)
                    || ($moved <= $aim + $balance_tolerance && $moved >= $aim - $balance_window)} {
                    set mean $moved
                } else {
                    $pad swapMaster [[ord::get_db] findMaster $before]
                }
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
        } else {
            # An early tap that no added cell brings nearer its aim has one
            # of its padding cells swapped for a slower one where that does,
            # timed at once and taken back where it does not (run r42). The
            # swaps are tried nearest first until one is kept.
            set swaps {}
            foreach pad [tap_pads $net] {
                if {[dict exists $::balance_resized [$pad getName]]} {
                    continue
                }
                set scale [pad_scale $pad]
                set current [[$pad getMaster] getName]
                foreach {cell delay} $pad_delays {
                    set moved [expr {$mean - [pad_delay $pad] + $delay * $scale}]
                    set miss [expr {abs($moved - $aim)}]
                    if {$cell ne $current && $miss < [lindex $best 1] && $moved <= $aim + $balance_tolerance} {
                        lappend swaps [list $pad $cell $miss]
                    }
                }
            }
            foreach swap [lsort -real -index 2 $swaps] {
                lassign $swap pad cell
                set before [[$pad getMaster] getName]
                $pad swapMaster [[ord::get_db] findMaster $cell]
                set moved [tap_mean $net]
                if {abs($moved - $aim) < abs($mean - $aim) && $moved <= $aim + $balance_tolerance} {
                    break
                }
                $pad swapMaster [[ord::get_db] findMaster $before]
            }
        }
    }
    set resized 0
    foreach net $taps {
        foreach pad [tap_pads $net] {
            set name [$pad getName]
            if {[dict exists $masters $name] && [dict get $masters $name] ne [[$pad getMaster] getName]} {
                incr resized
                dict set ::balance_resized $name 1
            }
        }
    }
    set cells [lsort -unique [concat {*}[lmap net $taps {tap_cells $net}]]]
    set_dont_touch [get_cells $cells]
    puts [format "Clock balance: %d padding cells added, %d removed, %d resized" $added $removed $resized]
    return [expr {$speeded + $added + $removed + $resized}]
}
