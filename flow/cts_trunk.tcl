# ============================================================================
# cts_trunk.tcl    Clock branches, trunks, taps and arrivals
# ============================================================================

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# The branch roots of clk_smp, clk_host and clk_ring, by the cell that drives
# each one: for a region, the inverter that ends its gate. The ungated
# branch is what the clk_smp mux drives besides the four gates.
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

# A regional gate is a latch and a NAND ahead of its own inverter, which
# drives the region's trunk wire; the latch and the NAND end the ungated
# branch
proc clock_gate {inst} {
    return [expr {[regexp {__sdlclkp} [[$inst getMaster] getName]]
        || [regexp {^u_clocks\.u_gate_\w+\.u_(latch|nand|enable)$} [$inst getName]]}]
}

# A port gate stands in front of each SRAM clock pin: the region's clock
# reaches its latch and its NAND, whose output the gate's inverter passes
# to the pin. Returns the part's name, or nothing for another cell.
proc port_gate_part {inst} {
    if {[regexp {\.u_gate[01]\.u_(latch|nand|cell|enable)$} [$inst getName] -> part]} {
        return $part
    }
    return ""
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

# Clock pins below a net, through buffers and inverters but not gates. An
# SRAM pin is found through its port gate's NAND, whose latch is left out.
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set part [port_gate_part $inst]
        if {$part eq "nand" && [[$iterm getMTerm] getName] eq "A"} {
            lappend sinks {*}[branch_sinks [driven_net $inst]]
        } elseif {$part eq "latch"} {
            continue
        } elseif {[clock_repeater $inst]} {
            lappend sinks {*}[branch_sinks [driven_net $inst]]
        } elseif {![clock_gate $inst]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The port gate that drives an SRAM clock pin, by name, or nothing
proc pin_gate {iterm} {
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [port_gate_part $driver] eq "cell"} {
        return [regsub {\.u_cell$} [$driver getName] ""]
    }
    return ""
}

# Buffers and inverters of the tree below a net, by name
proc clock_tree_cells {net} {
    set cells {}
    if {$net eq "NULL"} {
        return $cells
    }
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
# Late rising arrival of a clock at a pin, derated, from the clock's own
# paths. The latch of a regional gate passes its enable into the tree as
# data, which the pin's arrival properties count too, and in the repair
# stage clk_scan reaches the same pins in the shift scenes.
proc clock_arrival {pin} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock ne "clk_scan"} {
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
            set found [expr {$found eq "" ? $time : max($found, $time)}]
        }
    }
    $paths finish
    return $found
}

proc late_arrivals {sinks} {
    set arrivals {}
    foreach iterm $sinks {
        lappend arrivals [clock_arrival [get_pins [sink_name $iterm]]]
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
# Clusters
# ----------------------------------------------------------------------------
# Clusters of more than the given count, or wider and taller together
# than the given span, are halved at the median across their longer side,
# until none is larger
proc split_clusters {clusters most {span 0}} {
    set done {}
    while {[llength $clusters] > 0} {
        set clusters [lassign $clusters members]
        set xs [lmap member $members {lindex $member 0}]
        set ys [lmap member $members {lindex $member 1}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $members] == 1
            || (($most == 0 || [llength $members] <= $most) && ($span == 0 || $wide + $tall <= $span))} {
            lappend done $members
            continue
        }
        set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $members]
        set half [expr {[llength $sorted] / 2}]
        lappend clusters [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $done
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

# A tap's inverter inside a keep-out moves to its nearest edge, which for
# SRAM clock pins is the edge they sit on
proc nearest_clear {x y} {
    foreach box $::trunk_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
        }
    }
    return [list $x $y]
}

# Places of the trunk nodes, head first. A keep-out on the trunk's row
# gets a node at each of its edges, so that ribs can leave upright beside
# the macro, and the stage across it has none. Elsewhere the nodes are
# spread evenly, at most a stage apart, up to the east end. A stretch that
# holds most of the branch's sinks well inside it takes half stages: its
# taps would otherwise hang far from any node, and the leaf tree of such a
# tap starts at the node and needs another level to reach its sinks.
proc trunk_places {head_x y points} {
    global trunk_stage
    set east $head_x
    set total 0
    foreach point $points {
        set east [expr {max($east, [lindex $point 0])}]
        incr total [lindex $point 2]
    }
    set marks {}
    set inside {}
    foreach box $::trunk_keepouts {
        lassign $box x0 y0 x1 y1
        if {$y > $y0 && $y < $y1 && $x0 > $head_x && $x0 < $east} {
            lappend marks $x0 [expr {min($x1, $east)}]
            lappend inside $x0
        }
    }
    lappend marks $east
    set places [list $head_x]
    foreach mark [lsort -real -unique $marks] {
        set from [lindex $places end]
        if {$mark - $from < 1.0} {
            continue
        }
        if {$from ni $inside} {
            set held 0
            foreach point $points {
                if {[lindex $point 0] > $from + $trunk_stage / 4 && [lindex $point 0] < $mark - $trunk_stage / 4} {
                    incr held [lindex $point 2]
                }
            }
            set stage [expr {2 * $held > $total ? $trunk_stage / 2 : $trunk_stage}]
            set count [expr {int(ceil(($mark - $from) / $stage))}]
            for {set step 1} {$step < $count} {incr step} {
                lappend places [expr {$from + ($mark - $from) * $step / $count}]
            }
        }
        lappend places $mark
    }
    return $places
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
# Tree of one branch
# ----------------------------------------------------------------------------
# Every sink of a branch sits under the same four levels below the trunk:
# a spine cell at a trunk node, a distribution cell, a tap cell and a leaf
# cell. Each level is built bottom up by halving clusters at the median
# until none has more members than its fanout or spreads wider and taller
# together than its span, and each cell stands at the centre of what it
# drives. Port registers take leaves and taps of their own, so that their
# taps can be clocked apart.

# Points {x y members} at the centre of each cluster of the given points
proc cluster_level {points most span} {
    set level {}
    foreach cluster [split_clusters [list $points] $most $span] {
        lassign [centre $cluster] x y
        lappend level [list $x $y $cluster]
    }
    return $level
}

proc sink_points {sinks} {
    set points {}
    foreach iterm $sinks {
        lassign [sink_location $iterm] x y
        lappend points [list $x $y $iterm]
    }
    return $points
}

# A node drops out where the trunk reaches past it and its spines hold less
# than a share of the branch's sinks, and they move to the nodes kept
proc reach_places {places nodes spines} {
    global trunk_reach trunk_node_share
    set total 0
    set held [dict create]
    foreach node $nodes spine $spines {
        set count [spine_sinks $spine]
        incr total $count
        dict incr held $node $count
    }
    set kept [list [lindex $places 0]]
    for {set node 1} {$node < [llength $places] - 1} {incr node} {
        set share [expr {[dict exists $held $node] ? double([dict get $held $node]) / $total : 0.0}]
        if {$share >= $trunk_node_share
            || [lindex $places [expr {$node + 1}]] - [lindex $kept end] > $trunk_reach} {
            lappend kept [lindex $places $node]
        }
    }
    if {[llength $places] > 1} {
        lappend kept [lindex $places end]
    }
    return $kept
}

proc spine_sinks {spine} {
    set count 0
    foreach distribution [lindex $spine 2] {
        foreach tap [lindex $distribution 2] {
            foreach leaf [lindex $tap 2] {
                incr count [llength [lindex $leaf 2]]
            }
        }
    }
    return $count
}

# The node nearest each spine along the trunk, each node further out
# counted as a stretch of trunk wire
proc spine_nodes {places spines} {
    global node_cost
    set nodes {}
    foreach spine $spines {
        set best 0
        set least inf
        for {set node 0} {$node < [llength $places]} {incr node} {
            set cost [expr {abs([lindex $spine 0] - [lindex $places $node]) + $node * $node_cost}]
            if {$cost < $least} {
                set least $cost
                set best $node
            }
        }
        lappend nodes $best
    }
    return $nodes
}

# Cell of a level at the centre of what it drives, clear of the macros
proc level_cell {net master x y name} {
    lassign [nearest_clear $x $y] x y
    return [trunk_cell $net $master $x $y $name]
}

proc build_branch {branch net head_cells head_x head_y sinks port_sinks gates} {
    global trunk_cell trunk_branch_cell trunk_branch_buffer node_fanout end_fanout leaf_cell
    global leaf_cluster leaf_diameter tap_leaves tap_span distribution_taps distribution_span
    global spine_distributions spine_span distribution_level end_open spine_pre_cell trunk_rows

    # Levels, bottom up
    set taps {}
    set port_taps {}
    foreach group [list $sinks $port_sinks] {
        if {[llength $group] == 0} {
            continue
        }
        set leaves [cluster_level [sink_points $group] $leaf_cluster $leaf_diameter]
        set level [cluster_level $leaves $tap_leaves $tap_span]
        if {$group eq $port_sinks} {
            set port_taps $level
        } else {
            set taps $level
        }
    }
    # Each port gate takes a tap's place, its inverter a leaf's. A
    # distribution cell that holds gates alone hangs on the nearest spine of
    # the registers' distribution cells: clustered on their own, the gates
    # beside the track banks formed spines of their own and doubled the
    # spines on the tracker trunk's end, which made its registers 0.12 ns
    # later (runs/release_1_6.rst). The distance is taken from the trunk row
    # below the spine's centre, where its wire starts: from the centre
    # itself, a gate at the south end of track bank 0 hung on the spine of
    # that bank's capture registers 440 um above it, whose load made them
    # the latest registers of the tree (runs/release_1_7.rst).
    set gate_taps {}
    foreach gate $gates {
        lassign $gate name x y
        lappend gate_taps [list $x $y [list gate $name]]
    }
    set level_taps [concat $taps $port_taps $gate_taps]
    if {$distribution_level} {
        set distributions [cluster_level $level_taps $distribution_taps $distribution_span]
    } else {
        set distributions [lmap tap $level_taps {list [lindex $tap 0] [lindex $tap 1] [list $tap]}]
    }
    set register_distributions {}
    set gate_distributions {}
    foreach distribution $distributions {
        set gates_only 1
        foreach tap [lindex $distribution 2] {
            if {[lindex $tap 2 0] ne "gate"} {
                set gates_only 0
            }
        }
        if {$gates_only} {
            lappend gate_distributions $distribution
        } else {
            lappend register_distributions $distribution
        }
    }
    set spines [cluster_level $register_distributions $spine_distributions $spine_span]
    set row [expr {[dict exists $trunk_rows $branch] ? [dict get $trunk_rows $branch] : $head_y}]
    foreach distribution $gate_distributions {
        lassign $distribution x y
        set nearest 0
        set least inf
        for {set index 0} {$index < [llength $spines]} {incr index} {
            set centre_x [lindex $spines $index 0]
            set distance [expr {abs($centre_x - $x) + abs($row - $y)}]
            if {$distance < $least} {
                set least $distance
                set nearest $index
            }
        }
        set spine [lindex $spines $nearest]
        lset spine 2 [concat [lindex $spine 2] [list $distribution]]
        lset spines $nearest $spine
    }

    # Trunk nodes along the head's row
    set weights [lmap spine $spines {list [lindex $spine 0] [lindex $spine 1] [spine_sinks $spine]}]
    set row [expr {[dict exists $trunk_rows $branch] ? [dict get $trunk_rows $branch] : $head_y}]
    set places [trunk_places $head_x $row $weights]
    set places [reach_places $places [spine_nodes $places $spines] $spines]
    set nodes [spine_nodes $places $spines]
    set last [tcl::mathfunc::max {*}$nodes]

    # The head is a chain of cells beside the gate, the last of which drives
    # the trunk wire
    set head_parity 0
    set head $net
    foreach cell $head_cells number [lsearch -all $head_cells *] {
        set name ${branch}_trunk_0[expr {$number < [llength $head_cells] - 1 ? "_$number" : ""}]
        set head [trunk_cell $head $cell $head_x $head_y $name]
        incr head_parity [regexp {inv} $cell]
    }
    # The last node past the head drives no trunk on, so its spines hang on
    # the trunk wire itself rather than behind a repeater with a slow edge
    set open [expr {$end_open && $last > 0}]
    set feeds [list $head]
    for {set node 1} {$node <= $last - $open} {incr node} {
        lappend feeds [trunk_cell [lindex $feeds end] $trunk_cell [lindex $places $node] $row ${branch}_trunk_$node]
    }

    # A spine cell is an inverter. Where the node's output has the wrong
    # polarity for the inverters below, the spine is fed from the trunk wire
    # into the node instead.
    set levels [expr {3 + $distribution_level}]
    set before {}
    foreach node $nodes {
        lappend before [expr {$node > 0 && (($head_parity + $node + $levels) % 2 == 1 || ($open && $node == $last))}]
    }

    # A node past the head with more spines than the fanout on its output
    # gets companions beside it, driven by the node before, which take the
    # spines in turn. A node that drives the trunk on takes none itself,
    # and the last node takes more before a companion loads the trunk wire.
    set drivers {}
    for {set node 0} {$node <= $last - $open} {incr node} {
        set count 0
        foreach spine_node $nodes early $before {
            if {$spine_node == $node && !$early} {
                incr count
            }
        }
        set nets [list [lindex $feeds $node]]
        set fanout [expr {$node == $last ? $end_fanout : $node_fanout}]
        if {$node > 0 && $count > $fanout} {
            set cells [expr {int(ceil(double($count) / $fanout))}]
            if {$node < $last} {
                set nets {}
            } else {
                incr cells -1
            }
            for {set copy 1} {$copy <= $cells} {incr copy} {
                lappend nets [trunk_cell [lindex $feeds [expr {$node - 1}]] $trunk_cell [lindex $places $node] \
                    $row ${branch}_trunk_${node}_$copy]
            }
        }
        lappend drivers $nets
    }

    # Spine, distribution, tap and leaf cells
    set tap_nets {}
    set port_nets {}
    set gate_nets {}
    set taken [dict create]
    set tap_index 0
    set distribution_index 0
    set number 0
    foreach spine $spines node $nodes early $before {
        if {$early} {
            set feed [lindex $feeds [expr {$node - 1}]]
        } else {
            set nets [lindex $drivers $node]
            dict incr taken $node
            set feed [lindex $nets [expr {[dict get $taken $node] % [llength $nets]}]]
        }
        # A spine of the other polarity takes a smaller inverter ahead of
        # its own, which is faster than a buffer behind the slow edge at the
        # end of a trunk wire
        set feed_parity [expr {$head_parity + $node - $early}]
        # A spine fed from a trunk wire stands where that wire passes
        # nearest to it
        set spine_x [lindex $places $node]
        if {$early} {
            set west [lindex $places [expr {$node - 1}]]
            set spine_x [expr {max(min($west, $spine_x), min(max($west, $spine_x), [lindex $spine 0]))}]
        }
        set master $trunk_branch_cell
        if {($feed_parity + $levels) % 2 != 0} {
            if {$spine_pre_cell eq ""} {
                set master $trunk_branch_buffer
            } else {
                set feed [trunk_cell $feed $spine_pre_cell $spine_x $row ${branch}_spine_${number}_0]
            }
        }
        set spine_net [trunk_cell $feed $master $spine_x $row ${branch}_spine_$number]
        incr number

        foreach distribution [lindex $spine 2] {
            lassign $distribution x y members
            if {$distribution_level} {
                set distribution_net [level_cell $spine_net $trunk_cell $x $y ${branch}_distribution_$distribution_index]
                incr distribution_index
            } else {
                set distribution_net $spine_net
            }
            foreach tap $members {
                lassign $tap x y leaves
                if {[lindex $leaves 0] eq "gate"} {
                    set gate [lindex $leaves 1]
                    set block [ord::get_db_block]
                    set nand [$block findInst $gate.u_nand]
                    move_sinks [list [$nand findITerm A] [[$block findInst $gate.u_latch] findITerm GATE_N]] \
                        $distribution_net
                    lappend gate_nets [driven_net $nand]
                    continue
                }
                set tap_net [level_cell $distribution_net $trunk_branch_cell $x $y ${branch}_tap_${tap_index}_0]
                set leaf_index 0
                foreach leaf $leaves {
                    lassign $leaf x y points
                    lassign [nearest_clear $x $y] x y
                    set leaf_net [leaf_cell $tap_net $x $y ${branch}_leaf_${tap_index}_$leaf_index]
                    move_sinks [lmap point $points {lindex $point 2}] $leaf_net
                    incr leaf_index
                }
                if {$tap in $port_taps} {
                    lappend port_nets $tap_net
                } else {
                    lappend tap_nets $tap_net
                }
                incr tap_index
            }
        }
    }
    return [list $tap_nets $port_nets $gate_nets]
}

# A leaf cell is kept off the list of trunk cells, whose nets take the
# upper layers
proc leaf_cell {net x y name} {
    global leaf_cell
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] $name]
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
    return $output
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
proc inverting {inst} {
    return [regexp {__(clk)?inv} [[$inst getMaster] getName]]
}

# The clock input of a cell: pin A where the cell has one, as a gate's
# NAND and every repeater do
proc input_net {inst} {
    set clock [$inst findITerm A]
    if {$clock ne "NULL"} {
        return [$clock getNet]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Inversions from the branch root down to a net, and from the net down to
# its first clock pin
proc inversions_above {net} {
    set count 0
    set driver [net_driver $net]
    while {$driver ne "NULL" && [clock_repeater $driver]} {
        incr count [inverting $driver]
        set driver [net_driver [input_net $driver]]
    }
    # The NAND of a regional gate inverts the clock that it passes
    if {$driver ne "NULL" && [clock_gate $driver] && [regexp {__nand} [[$driver getMaster] getName]]} {
        incr count
    }
    return $count
}

proc inversions_below {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [clock_repeater $inst]} {
            return [expr {[inverting $inst] + [inversions_below [driven_net $inst]]}]
        }
    }
    return 0
}

# An inverter and a buffer name their output pins apart, so one takes the
# other's place as a new cell on the same nets
proc replace_cell {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set input [input_net $inst]
    set output [driven_net $inst]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    return $cell
}

# The tree builder puts a root cell under each tap net, above the leaf
# cells. The tap's own cell drives the leaf cells instead, which saves a
# stage, and a tap whose polarity then comes out wrong has its cell
# swapped between inverter and buffer.
proc flatten_taps {tap_nets} {
    global trunk_cell trunk_branch_buffer
    set block [ord::get_db_block]
    set removed 0
    set swapped 0
    foreach net $tap_nets {
        set loads [input_loads $net]
        if {[llength $loads] == 1 && [clock_repeater [[lindex $loads 0] getInst]]} {
            set root [[lindex $loads 0] getInst]
            set below [driven_net $root]
            if {[inversions_below $below] > 0} {
                set leaves [input_loads $below]
                odb::dbInst_destroy $root
                odb::dbNet_destroy $below
                move_sinks $leaves $net
                incr removed
            }
        }
        if {([inversions_above $net] + [inversions_below $net]) % 2 == 1} {
            set driver [net_driver $net]
            set cell [expr {[inverting $driver] ? $trunk_branch_buffer : $trunk_cell}]
            replace_cell $driver $cell
            incr swapped
        }
    }
    puts [format "Leaf trees: %d root cells removed, %d tap cells swapped for polarity" $removed $swapped]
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
# Clock wires are judged on their global routes, which take the layers
# that each net is routed on. The placement estimate gives every clock net
# the upper layers' values, and met the insertion limit by 28 ps where
# extraction missed it by 0.41 ns.
proc clock_wires {} {
    if {[info exists ::clock_routes] && $::clock_routes} {
        detailed_placement
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        global_route -start_incremental -allow_congestion
    } else {
        estimate_parasitics -placement
    }
}

proc start_clock_routes {} {
    global_route -allow_congestion
    global_route -start_incremental -allow_congestion
    set ::clock_routes 1
}

proc end_clock_routes {} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set ::clock_routes 0
}

# Mean late arrival at each tap's sinks, by tap net
proc tap_means {tap_nets} {
    clock_wires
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
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The strongest cell of the same function, or nothing for a cell that is
# already one, a padding or delay cell, or a cell of another kind
proc strong_master {inst} {
    global clock_strong_inverter clock_strong_buffer
    set name [[$inst getMaster] getName]
    if {[string match *_pad* [$inst getName]] || [regexp {dly} $name] || [port_gate_part $inst] ne ""} {
        return ""
    }
    if {[regexp {__(clk)?inv_\d+$} $name]} {
        set strong $clock_strong_inverter
    } elseif {[regexp {__(clk)?buf_\d+$} $name]} {
        set strong $clock_strong_buffer
    } else {
        return ""
    }
    if {$name eq $strong || [regexp {_16$} $name]} {
        return ""
    }
    return [[ord::get_db] findMaster $strong]
}

# A cell of the tree is kept from the repairs, and its master is changed
# only here
proc swap_master {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

# Cells of a tap's own chain, from its last cell back towards the trunk,
# padding cells aside
proc tap_chain {net} {
    set chain {}
    set cell [net_driver $net]
    while {$cell ne "NULL"} {
        if {[string match *_pad* [$cell getName]]} {
            set cell [net_driver [input_net $cell]]
            continue
        }
        if {![regexp {_tap_\d+_\d+$} [$cell getName]]} {
            break
        }
        lappend chain $cell
        set cell [net_driver [input_net $cell]]
    }
    return $chain
}

proc latest_arrival {sinks} {
    return [lindex [statistics [late_arrivals $sinks]] 3]
}

# A tap whose latest pin stands later than its aim without padding has the
# cells of its chain and of its leaf tree, nearest the trunk first, swapped for the
# strongest cell of their function, each kept where it brings the tap's
# latest clock pin earlier. Returns the count.
proc speed_tap {net aim} {
    global balance_tolerance speed_gain_least
    set block [ord::get_db_block]
    set sinks [branch_sinks $net]
    set cells [lreverse [tap_chain $net]]
    foreach name [clock_tree_cells $net] {
        lappend cells [$block findInst $name]
    }
    set count 0
    foreach inst $cells {
        if {[latest_arrival $sinks] <= $aim + $balance_tolerance} {
            break
        }
        set master [strong_master $inst]
        if {$master eq ""} {
            continue
        }
        set output [driven_net $inst]
        if {$output eq "NULL"} {
            continue
        }
        set before [latest_arrival $sinks]
        set old [$inst getMaster]
        swap_master $inst $master
        if {[latest_arrival $sinks] < $before - $speed_gain_least} {
            incr count
        } else {
            swap_master $inst $old
        }
    }
    return $count
}

# At the clock tree stage a tap later than the insertion aim has every
# cell of its chain swapped for the strongest cell of its function. Its
# leaf cells keep their size, since larger ones would load the tap's own
# inverter. Returns the count.
proc strengthen_tap {net} {
    set cells [tap_chain $net]
    set count 0
    foreach inst $cells {
        set master [strong_master $inst]
        if {$master ne ""} {
            swap_master $inst $master
            incr count
        }
    }
    return $count
}

# A delay cell in front of the inverter that drives the tap, or in front
# of a port gate's NAND and its latch together
proc pad_tap {net cell} {
    set driver [net_driver $net]
    set input [sink_name [$driver findITerm A]]
    set loads [list $input]
    if {[port_gate_part $driver] eq "nand"} {
        lappend loads [regsub {\.u_nand/A$} $input .u_latch/GATE_N]
    }
    set box [$driver getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    # A tracker bank's gate has brackets in its name, which the parasitics
    # file would escape past the readers' grammar
    set name [string map {\\ "" [ _ ] _} [$driver getName]]_pad
    set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location \
        -buffer_name $name -net_name $name]
    lappend ::trunk_cells [[ord::get_db_block] findInst [get_full_name $pad]]
}

# Taps later than the insertion aim first get the strongest cells. Taps
# early by more than the window get padding cells that bring them up
# to the middle of the window, round by round, so that each round corrects
# the last. The aims are set once from the taps as built, so that a pad
# that comes out slower than its table figure raises no other tap. Port
# taps aim at the lead before the mean of all sinks, which is taken again
# each round. What is left under a padding cell is trimmed by the size of
# the tap cell, each smaller size tried on every such tap at once. A tap
# cell that drives clock pins itself keeps its size, since a smaller cell
# would slow their edges.
proc balance_taps {tap_nets port_nets} {
    global balance_tolerance balance_window pad_delays tap_trim_inverters tap_trim_buffers cts_insertion_aim
    set strengthened 0
    set cells 0
    dict for {name entry} [tap_means $tap_nets] {
        if {$name ni $port_nets && [lindex $entry 0] > $cts_insertion_aim + $balance_tolerance} {
            incr cells [strengthen_tap [[ord::get_db_block] findNet $name]]
            incr strengthened
        }
    }
    puts [format "Balance: %d cells of %d taps later than %.2f ns made stronger" $cells $strengthened $cts_insertion_aim]
    set fixed [tap_aims [tap_means $tap_nets] $port_nets]
    for {set round 1} {$round <= 8} {incr round} {
        set means [tap_means $tap_nets]
        set aims [tap_aims $means $port_nets]
        foreach name [dict keys $fixed] {
            if {$name ni $port_nets} {
                dict set aims $name [dict get $fixed $name]
            }
        }
        set padded 0
        dict for {name aim} $aims {
            set mean [lindex [dict get $means $name] 0]
            if {$mean >= $aim - $balance_tolerance} {
                continue
            }
            # The slowest cell as often as it fits, then the one nearest
            # the aim that leaves the tap inside the window. A cell's delay
            # varies by a tenth of a nanosecond with its load, so no cell
            # may take the tap past the window on the table's figure.
            lassign [lrange $pad_delays end-1 end] slowest longest
            set added 0
            while {$aim - $mean > $longest + [lindex $pad_delays 1]} {
                pad_tap [[ord::get_db_block] findNet $name] $slowest
                set mean [expr {$mean + $longest}]
                set added 1
            }
            set best [list "" [expr {abs($mean - $aim)}]]
            foreach {cell delay} $pad_delays {
                set miss [expr {abs($mean + $delay - $aim)}]
                if {$miss < [lindex $best 1] && $mean + $delay <= $aim + $balance_tolerance} {
                    set best [list $cell $miss]
                }
            }
            if {[lindex $best 0] ne ""} {
                pad_tap [[ord::get_db_block] findNet $name] [lindex $best 0]
                set added 1
            }
            incr padded $added
        }
        puts [format "Balance round %d: %d taps padded" $round $padded]
        if {$padded == 0} {
            break
        }
    }

    set means [tap_means $tap_nets]
    set trimmed [dict create]
    dict for {name aim} $aims {
        set mean [lindex [dict get $means $name] 0]
        set driver [net_driver [[ord::get_db_block] findNet $name]]
        set heavy 0
        foreach iterm [input_loads [[ord::get_db_block] findNet $name]] {
            if {![clock_repeater [$iterm getInst]]} {
                set heavy 1
            }
        }
        # Only padded taps are trimmed: a late tap can come out early here
        # only because padding lightened the net it hangs on. Only smaller
        # cells are tried, which load that net less and so leave the other
        # taps on it where they were.
        set padded [string match *_pad* [[net_driver [input_net $driver]] getName]]
        set ladder [expr {[inverting $driver] ? $tap_trim_inverters : $tap_trim_buffers}]
        set size [lsearch -exact $ladder [[$driver getMaster] getName]]
        if {$mean < $aim - $balance_tolerance && $padded && !$heavy && $size >= 0} {
            set ladder [lrange $ladder $size end]
            while {[llength $ladder] < [llength $tap_trim_inverters]} {
                lappend ladder [lindex $ladder end]
            }
            dict set trimmed $name [list [$driver getMaster] [expr {abs($mean - $aim)}] $ladder]
        }
    }
    for {set size 0} {$size < [llength $tap_trim_inverters]} {incr size} {
        dict for {name entry} $trimmed {
            set cell [lindex [lindex $entry 2] $size]
            [net_driver [[ord::get_db_block] findNet $name]] swapMaster [[ord::get_db] findMaster $cell]
        }
        set means [tap_means [lmap name [dict keys $trimmed] {[ord::get_db_block] findNet $name}]]
        dict for {name entry} $trimmed {
            set miss [expr {abs([lindex [dict get $means $name] 0] - [dict get $aims $name])}]
            if {$miss < [lindex $entry 1]} {
                set master [[net_driver [[ord::get_db_block] findNet $name]] getMaster]
                dict set trimmed $name [list $master $miss [lindex $entry 2]]
            }
        }
    }
    dict for {name entry} $trimmed {
        [net_driver [[ord::get_db_block] findNet $name]] swapMaster [lindex $entry 0]
    }
    puts [format "Balance trim: %d tap cells sized" [dict size $trimmed]]
}

# The aim of each tap: the middle of the window below the latest tap that
# no port register holds, or below the insertion aim where that is
# earlier, or for a port tap the lead before the mean of all sinks, but
# never earlier than that tap already is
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
    set latest [expr {min($latest, $::cts_insertion_aim)}]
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
