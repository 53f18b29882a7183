# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placement, one domain each
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of a register
# ----------------------------------------------------------------------------
# A clock net is followed back through buffers, inverters, gates (CLK) and
# the clock muxes (A0, the functional clock) to the port that feeds it.
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} {
        return $clock_port_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        if {[dict exists $inputs CLK]} {
            set port [clock_port [dict get $inputs CLK]]
        } elseif {[dict exists $inputs A0]} {
            set port [clock_port [dict get $inputs A0]]
        } elseif {[regexp {^u_clocks\.u_gate_\w+\.u_nand$} [$inst getName]] && [dict exists $inputs A]} {
            # The NAND of a regional gate takes the clock on A
            set port [clock_port [dict get $inputs A]]
        } elseif {[dict size $inputs] == 1} {
            set port [clock_port [lindex [dict values $inputs] 0]]
        } else {
            error "clock net [$net getName] is driven by [$inst getName], which is no buffer, gate or mux"
        }
    }
    set clock_port_of($net) $port
    return $port
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronizer wrappers name their stages stage1 and stage2
proc first_stage {inst} {
    return [regexp {(^|[./])stage1[^./]*$} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Registers by domain
# ----------------------------------------------------------------------------
set registers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [centre $inst] x y
    dict lappend registers $port [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each domain's registers are cut by x into strips of equal count, one chain
# a strip. A chain climbs the west half of its strip and comes back down the
# east half, so that it begins and ends at the south edge.
set chains {}
foreach {domain count} $scan_chains {
    if {![dict exists $registers $domain]} {
        error "no registers on $domain"
    }
    set members [lsort -integer -index 0 [dict get $registers $domain]]
    dict unset registers $domain
    set total [llength $members]
    if {$total > $count * $scan_chain_max} {
        error "$total registers on $domain need more than $count chains of $scan_chain_max"
    }
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set part [lrange $members $first $last]
        set half [expr {[llength $part] / 2}]
        set up [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $part $half end]]
        set order {}
        foreach member [concat $up $down] {
            lappend order [lindex $member 2]
        }

        # A chain must not end on a synchronizer's first stage
        set pick [expr {[llength $order] - 1}]
        while {$pick >= 0 && [first_stage [lindex $order $pick]]} {
            incr pick -1
        }
        if {$pick < 0} {
            error "a chain on $domain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $pick $pick] [list [lindex $order $pick]]]
        lappend chains [list $domain $order]
    }
}
if {[dict size $registers] > 0} {
    error "registers on clocks with no chain: [dict keys $registers]"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set report [open $env(LAYOUT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %10s  %s" chain domain length wire_um "last register"]
set index 0
foreach chain $chains {
    lassign $chain domain order

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }

    set wire 0
    lassign [centre [lindex $order 0]] last_x last_y
    foreach inst $order {
        attach [$inst findITerm SCD] $net
        set net [output_net $inst Q]
        lassign [centre $inst] x y
        incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
    }

    # The chain ends on input B of its scan output gate
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set gate ""
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    set gate_input [$gate findITerm B]
    set old_net [$gate_input getNet]
    attach $gate_input $net

    # A tie cell or buffer left driving nothing goes
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1
           && [llength [$old_net getBTerms]] == 0} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        set inputs {}
        set loads 0
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm isSpecial]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $pin_net
            } elseif {$pin_net ne $old_net} {
                incr loads
            }
        }
        if {$loads > 0 || [llength $inputs] > 1} {
            break
        }
        odb::dbNet_destroy $old_net
        odb::dbInst_destroy $driver
        set old_net [lindex $inputs 0]
        if {$old_net eq ""} {
            set old_net "NULL"
        }
    }

    puts $report [format "%-6d %-9s %7d %10.0f  %s" $index $domain [llength $order] \
        [expr {double($wire) / [$block getDefUnits]}] [[lindex $order end] getName]]
    incr index
}
close $report
