# ============================================================================
# change.tcl    Functional change on the routed base database
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)
set final $env(FINAL_DIR)
set design $env(DESIGN)

# ----------------------------------------------------------------------------
# Corners, modes and base
# ----------------------------------------------------------------------------
set_thread_count $env(LAYOUT_THREADS)
define_corners ss ff
foreach lib $env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}

read_db $env(ECO_BASE_DB)
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met5}
if {[info exists env(LAYOUT_VIEWS_HOOK)]} {
    source $env(LAYOUT_VIEWS_HOOK)
}

set_mode func
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
read_sdc -mode shift [file join [file dirname $env(SDC_FILE)] shift.sdc]
define_scene shift_ss -mode shift -liberty $env(LIB_FILES)
define_scene shift_ff -mode shift -liberty $env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

set_routing_layers -signal $routing_layers -clock $clock_layers
source $env(FLOW_DIR)/npc_guards.tcl
lassign [split $routing_layers -] bottom_layer top_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $env(ECO_PATCH)

set base_insts {}
foreach inst [$block getInsts] {
    dict set base_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------
proc base_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name of the patch is not in the base database"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst x y} {
    lassign [centre $inst] cx cy
    return [expr {abs($cx - $x) + abs($cy - $y)}]
}

proc repeater {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {__(clk)?buf_\d+$|__dlygate\w+$|__clkdlybuf\w+$} $master]
}

proc repeater_or_inverter {inst} {
    return [expr {[repeater $inst] || [regexp {__(clk)?inv_\d+$} [[$inst getMaster] getName]]}]
}

# A net with the nets that buffers repeat from it, since the base's
# repairs split long nets behind buffers
proc repeated_nets {net {through repeater}} {
    set nets [list $net]
    set front [list $net]
    while {[llength $front] > 0} {
        set front [lassign $front current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [$through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                        lappend front [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc net_distance {net x y} {
    set best 1e12
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance [$iterm getInst] $x $y])}]
    }
    return $best
}

proc nearest {nets x y} {
    set best ""
    foreach net $nets {
        set length [net_distance $net $x $y]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    return $best
}

# Net of a patch reference near a point
proc reference_net {reference x y} {
    switch [lindex $reference 0] {
        pin {
            lassign $reference kind name pin loads
            set inst [$::block findInst $name]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    error "eco: pin $name/$pin has no net in the base database"
                }
                return [nearest [repeated_nets [$iterm getNet]] $x $y]
            }
            set nets {}
            foreach load $loads {
                lassign $load load_name load_pin
                set load_inst [$::block findInst $load_name]
                if {$load_inst ne "NULL" && [[$load_inst findITerm $load_pin] getNet] ne "NULL"} {
                    lappend nets [[$load_inst findITerm $load_pin] getNet]
                }
            }
            if {[llength $nets] == 0} {
                error "eco: neither $name nor a load of its net is in the base database"
            }
            return [nearest [lsort -unique $nets] $x $y]
        }
        port {
            set bterm [$::block findBTerm [lindex $reference 1]]
            return [nearest [repeated_nets [$bterm getNet]] $x $y]
        }
        new {
            return [$::block findNet [lindex $reference 1]]
        }
        default {
            error "eco: reference $reference is not handled"
        }
    }
}

proc reference_anchor {reference} {
    if {[lindex $reference 0] eq "pin" && [$::block findInst [lindex $reference 1]] ne "NULL"} {
        return [centre [$::block findInst [lindex $reference 1]]]
    }
    return {}
}

proc average {points} {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        incr sx $x
        incr sy $y
    }
    set count [llength $points]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# ----------------------------------------------------------------------------
# New cells and their places
# ----------------------------------------------------------------------------
# A register's place is the centre of its data sources and loads. A gate's
# place is the centre of its sources and of the register it feeds.
set new_cells {}
set anchors [dict create]
foreach register $eco_registers {
    set name [dict get $register name]
    set points {}
    dict for {pin reference} [dict get $register inputs] {
        set point [reference_anchor $reference]
        if {$pin ni {RESET_B SET_B} && $point ne ""} {
            lappend points $point
        }
    }
    foreach item $eco_reconnect {
        if {[lindex [dict get $item net] 2] eq $name} {
            lappend points [centre [base_inst [dict get $item name]]]
        }
    }

    # A register stands by the nearest register of its clock in the new
    # netlist, so that it hangs from a nearby leaf of its own branch
    lassign [average $points] x y
    set best ""
    dict for {pin siblings} [dict get $register clocks] {
        foreach sibling $siblings {
            set other [$block findInst $sibling]
            if {$other ne "NULL" && ($best eq "" || [distance $other $x $y] < [distance $best $x $y])} {
                set best $other
            }
        }
    }
    dict set anchors $name [expr {$best eq "" ? [list $x $y] : [centre $best]}]
}
foreach gate [lreverse $eco_instances] {
    set name [dict get $gate name]
    set points {}
    dict for {pin reference} [dict get $gate inputs] {
        set point [reference_anchor $reference]
        if {$point ne ""} {
            lappend points $point
        }
    }
    foreach item [concat $eco_registers $eco_instances] {
        dict for {pin reference} [dict get $item inputs] {
            if {[lindex $reference 0] eq "new" && [lindex $reference 2] eq $name
                && [dict exists $anchors [dict get $item name]]} {
                lappend points [dict get $anchors [dict get $item name]]
            }
        }
    }
    dict set anchors $name [average $points]
}

# Registers are swapped for their scan twins, as the scan stage does
foreach item [concat $eco_registers $eco_instances] {
    set name [dict get $item name]
    set master_name [dict get $item master]
    if {[lsearch -exact $eco_registers $item] >= 0 && [regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base_name]} {
        set master_name sky130_fd_sc_hd__s$base_name
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lassign [dict get $anchors $name] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    puts [format "eco: new cell %s (%s) aimed at %.2f %.2f um" $name $master_name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Each new cell takes the nearest run of fill and decap cells in a row that
# is as wide as it. Those are the only base cells that the change removes.
set physical [concat $decap_cells $fill_cells]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
# Cells in each row, with whether they are fill or decap
proc index_rows {skipped} {
    global block rows physical occupants
    set occupants [dict create]
    foreach inst [$block getInsts] {
        if {$inst in $skipped || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set height [expr {max([[$inst getMaster] getHeight], 1)}]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            if {[dict exists $rows $y]} {
                dict lappend occupants $y [list [$box xMin] [$box xMax] [expr {[[$inst getMaster] getName] in $physical}] [$inst getName]]
            }
        }
    }
}
index_rows $new_cells

proc free_run {y x width} {
    global rows occupants
    set best ""
    foreach segment [dict get $rows $y] {
        set run [segment_run $y $segment $x $width]
        if {$run ne "" && ($best eq "" || [lindex $run 1] < [lindex $best 1])} {
            set best $run
        }
    }
    return $best
}

proc segment_run {y segment x width} {
    global occupants
    lassign $segment row_start row_end orient site
    set cells {}
    if {[dict exists $occupants $y]} {
        foreach cell [dict get $occupants $y] {
            if {[lindex $cell 1] > $row_start && [lindex $cell 0] < $row_end} {
                lappend cells $cell
            }
        }
    }
    set cells [lsort -integer -index 0 $cells]
    set best ""
    set run_start $row_start
    foreach cell [concat $cells [list [list $row_end $row_end 0 {}]]] {
        lassign $cell left right is_physical name
        if {!$is_physical} {
            # One site stays free next to a base cell, for the padding that
            # some cells keep against npc.2
            set run_end [expr {$left - ($name eq "" ? 0 : $site)}]
            if {$run_end - $run_start >= $width} {
                set aim [expr {$x - $width / 2}]
                set at [expr {min(max($aim, $run_start), $run_end - $width)}]
                set at [expr {$row_start + (($at - $row_start + $site - 1) / $site) * $site}]
                if {$at + $width <= $run_end} {
                    set cost [expr {abs($at + $width / 2 - $x)}]
                    if {$best eq "" || $cost < [lindex $best 1]} {
                        set best [list $at $cost $orient]
                    }
                }
            }
            set run_start [expr {max($run_start, $right + $site)}]
        }
    }
    return $best
}

# Places each cell at the run nearest its aim, and returns the fill and
# decap cells that it took out
proc place_in_fill {insts aims} {
    global rows occupants block dbu
    set removed {}
    foreach inst $insts {
        set name [$inst getName]
        foreach y [dict keys $occupants] {
            dict set occupants $y [lmap cell [dict get $occupants $y] {expr {[lindex $cell 3] eq $name ? [continue] : $cell}}]
        }
        lassign [dict get $aims $name] x y
        set master [$inst getMaster]
        set width [$master getWidth]
        set best ""
        foreach row_y [dict keys $rows] {
            if {abs($row_y - $y) > 200 * $dbu} {
                continue
            }
            set run [free_run $row_y $x $width]
            if {$run ne ""} {
                lassign $run at cost orient
                set cost [expr {$cost + abs($row_y + [$master getHeight] / 2 - $y)}]
                if {$best eq "" || $cost < [lindex $best 2]} {
                    set best [list $at $row_y $cost $orient]
                }
            }
        }
        if {$best eq ""} {
            error "eco: no run of fill cells wide enough for $name within 200 um of its aim"
        }
        lassign $best at row_y cost orient
        set kept {}
        foreach cell [dict get $occupants $row_y] {
            lassign $cell left right is_physical other
            if {$is_physical && $left < $at + $width && $right > $at} {
                lappend removed $other
                odb::dbInst_destroy [$block findInst $other]
            } else {
                lappend kept $cell
            }
        }
        lappend kept [list $at [expr {$at + $width}] 0 $name]
        dict set occupants $row_y $kept
        $inst setOrient $orient
        $inst setLocation $at $row_y
        $inst setPlacementStatus PLACED
    }
    return $removed
}

set removed_fill [place_in_fill $new_cells $anchors]
puts "eco: [llength $removed_fill] fill and decap cells removed for [llength $new_cells] new cells"

# The runs are legal sites, so no cell of the base moves. The placement
# check below confirms it.
check_placement -verbose
foreach inst $new_cells {
    lassign [centre $inst] x y
    lassign [dict get $anchors [$inst getName]] ax ay
    puts [format "eco: %s placed at %.2f %.2f um, %.1f um from its aim" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {(abs($x - $ax) + abs($y - $ay)) / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set touched {}
foreach item [concat $eco_registers $eco_instances] {
    set inst [$block findInst [dict get $item name]]
    set outputs [expr {[dict exists $item outputs] ? [dict get $item outputs] : [dict get $item output]}]
    dict for {pin name} $outputs {
        set net [odb::dbNet_create $block $name]
        [$inst findITerm $pin] connect $net
        lappend touched $net
    }
}
foreach item [concat $eco_registers $eco_instances] {
    set inst [$block findInst [dict get $item name]]
    lassign [centre $inst] x y
    dict for {pin reference} [dict get $item inputs] {
        set net [reference_net $reference $x $y]
        [$inst findITerm $pin] connect $net
        lappend touched $net
    }
}

# Clock pins join the nearest register on the same clock in the new
# netlist, so that each new register hangs from a leaf of its own branch
foreach register $eco_registers {
    set inst [$block findInst [dict get $register name]]
    lassign [centre $inst] x y
    dict for {pin siblings} [dict get $register clocks] {
        set best ""
        foreach name $siblings {
            set other [$block findInst $name]
            if {$other ne "NULL" && ($best eq "" || [distance $other $x $y] < $best_length)} {
                set best $other
                set best_length [distance $other $x $y]
            }
        }
        set net [[$best findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        lappend touched $net
        puts [format "eco: %s/%s on %s with %s, %.1f um away" [$inst getName] $pin [$net getName] \
            [$best getName] [expr {$best_length / double($dbu)}]]
    }
}

set released {}
foreach item $eco_reconnect {
    set inst [base_inst [dict get $item name]]
    set iterm [$inst findITerm [dict get $item pin]]
    lassign [centre $inst] x y
    set old [$iterm getNet]
    set net [reference_net [dict get $item net] $x $y]
    $iterm disconnect
    $iterm connect $net
    lappend touched $net
    if {$old ne "NULL"} {
        lappend released $old
        lappend touched $old
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each new register joins the nearest chain of its clock domain that has
# room: it takes the scan input of the register after its neighbour.
# The base's repairs put buffers and inverter pairs on long scan hops
proc scan_next {inst} {
    foreach net [repeated_nets [[$inst findITerm Q] getNet] repeater_or_inverter] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
        }
    }
    return ""
}

set chain_lines {}
set handle [open $env(ECO_BASE_CHAINS)]
foreach line [split [string trim [read $handle]] "\n"] {
    lappend chain_lines $line
}
close $handle
set chain_last [dict create]
foreach line [lrange $chain_lines 1 end] {
    lassign $line chain domain length wire last
    dict set chain_last [string map {\\ ""} $last] [list $chain $domain $length]
}

proc chain_of {inst} {
    set seen 0
    while {$inst ne "" && [incr seen] < 1000} {
        set name [string map {\\ ""} [$inst getName]]
        if {[dict exists $::chain_last $name]} {
            return [dict get $::chain_last $name]
        }
        set next [scan_next $inst]
        set inst [expr {$next eq "" ? "" : [$next getInst]}]
    }
    return ""
}

set chain_added [dict create]
foreach register $eco_registers {
    set inst [$block findInst [dict get $register name]]
    lassign [centre $inst] x y
    set clock_net [[$inst findITerm CLK] getNet]
    set candidates {}
    foreach other [$block getInsts] {
        if {$other ne $inst && [$other findITerm SCD] ne "NULL" && [scan_next $other] ne ""} {
            lappend candidates [list [distance $other $x $y] $other]
        }
    }
    set clock_domain ""
    foreach other [$clock_net getITerms] {
        if {[[$other getInst] findITerm SCD] ne "NULL" && [$other getInst] ne $inst} {
            set clock_domain [lindex [chain_of [$other getInst]] 1]
            break
        }
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        set previous [lindex $candidate 1]
        set chain [chain_of $previous]
        if {$chain eq ""} {
            continue
        }
        lassign $chain index domain length
        if {$domain ne $clock_domain} {
            continue
        }
        if {[dict exists $chain_added $index]} {
            incr length [dict get $chain_added $index]
        }
        if {$length >= $scan_chain_max} {
            continue
        }
        set next [scan_next $previous]
        lappend released [$next getNet]
        $next disconnect
        $next connect [[$inst findITerm Q] getNet]
        [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
        [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
        lappend touched [[$previous findITerm Q] getNet] [[$previous findITerm SCE] getNet]
        dict incr chain_added $index
        puts "eco: [$inst getName] joins chain $index after [$previous getName], before [[$next getInst] getName]"
        set placed 1
        break
    }
    if {!$placed} {
        error "eco: no scan chain near [$inst getName] has room"
    }
}

# The chain report keeps its lines but for the lengths that grew
set handle [open $out/scan_chains.rpt w]
puts $handle [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
    regexp {^(\S+)(\s+\S+\s+)(\d+)(.*)$} $line -> chain middle length rest
    if {[dict exists $chain_added $chain]} {
        set width [string length $length]
        set length [format "%${width}d" [expr {$length + [dict get $chain_added $chain]}]]
    }
    puts $handle "$chain$middle$length$rest"
}
close $handle

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A released net that drives nothing now goes with its driver, and so on
# back through the gates that fed only it
set swept {}
while {[llength $released] > 0} {
    set released [lassign $released net]
    if {[lsearch -exact [$block getNets] $net] < 0} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    foreach driver $drivers {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend released [$iterm getNet]
            }
        }
        lappend swept [$driver getName]
        odb::dbInst_destroy $driver
    }
    set touched [lmap item $touched {expr {$item eq $net ? [continue] : $item}}]
    odb::dbNet_destroy $net
}
puts "eco: [llength $swept] dead cells removed: [join $swept { }]"

# ----------------------------------------------------------------------------
# Repair, routing and extraction
# ----------------------------------------------------------------------------
# The new nets can be long (the patch's gates stand by their sources and
# the register by its clock leaf), so each round repairs slew and load on
# the present wires, legalizes the cells it adds with every other cell
# locked, and routes again the nets whose pins changed. Limits are counted
# as the repair stage counts them: against the design's slew limit less its
# guard, with scan_en and test_mode free.
proc limit_count {} {
    global design_max_slew eco_slew_guard
    set_mode func
    set_max_transition [expr {$design_max_slew * (1.0 - $eco_slew_guard / 100.0)}] [current_design]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_max_transition $design_max_slew [current_design]
    return $count
}

proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::env(LAYOUT_RC_RULES)
    write_spef $spef
    read_spef $spef
}

set_dont_use $env(DONT_USE_CELLS)

# Nets that the repair may change: those that a new cell drives
set new_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend new_nets [$iterm getNet]
        }
    }
}
set touched [lsort -unique $touched]
set round 0
while {1} {
    incr round
    global_route -start_incremental
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    place_npc_guards
    filler_placement -prefix ECO_FILL_${round}_ [concat $decap_cells $fill_cells]
    global_connect

    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -bridge_antennas \
        -output_drc $out/change_drc.rpt \
        -verbose 1

    set passes 0
    while {[check_antennas] > 0 && [incr passes] <= $eco_antenna_passes} {
        detailed_route \
            -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer \
            -output_drc $out/change_drc.rpt \
            -verbose 1
    }
    extract_wires $out/change_$round.spef

    set limits [limit_count]
    puts "eco: round $round, [llength $touched] nets routed, $limits limit violations on the extracted wires"
    if {$limits == 0 || $round >= $eco_rounds} {
        break
    }

    # Repair on the extracted wires. Base cells and nets are kept, so that
    # only the new nets take buffers or stronger drivers.
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
    unset_dont_touch [get_nets [lmap net $new_nets {$net getName}]]
    set_max_transition [expr {$design_max_slew * (1.0 - $eco_slew_guard / 100.0)}] [current_design]
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_max_transition $design_max_slew [current_design]
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]

    set changed {}
    set aims [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            dict set aims $name [centre $inst]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [$iterm getNet]
                    lappend new_nets [$iterm getNet]
                }
            }
        }
    }
    foreach inst $changed {
        if {$inst ni $new_cells} {
            lappend new_cells $inst
        }
    }
    index_rows $changed
    lappend removed_fill {*}[place_in_fill $changed $aims]
    check_placement -verbose
    puts "eco: round $round, [llength $changed] cells added or resized by the repair"
    set touched [lsort -unique $touched]
}

# ----------------------------------------------------------------------------
# Record and checks
# ----------------------------------------------------------------------------
set added {}
set resized {}
set moved {}
set current [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $base_insts $name]} {
        if {[[$inst getMaster] getName] ni $physical} {
            lappend added $name
        }
        continue
    }
    lassign [dict get $base_insts $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation]} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $base_insts] {expr {[dict exists $current $name] ? [continue] : $name}}]
set removed_logic [lmap name $removed {expr {[lindex [dict get $base_insts $name] 0] in $physical ? [continue] : $name}}]
set handle [open $out/change.rpt w]
puts $handle "cells_added [llength $added] [join $added { }]"
puts $handle "cells_removed [llength $removed_logic] [join $removed_logic { }]"
puts $handle "fill_removed [llength $removed_fill]"
puts $handle "cells_resized [llength $resized] [join $resized { }]"
puts $handle "cells_moved [llength $moved] [join $moved { }]"
puts $handle "nets_rerouted [llength $touched] [join [lmap net $touched {$net getName}] { }]"
close $handle
puts "eco: [llength $added] cells added, [llength $removed_logic] removed, [llength $removed_fill] fill removed,\
    [llength $resized] resized, [llength $moved] moved, [llength $touched] nets routed again"

# Timing on the extracted wires, in both modes at both corners, and the
# paths through every new cell
foreach scene {ss ff shift_ss shift_ff} {
    puts [format "eco: %-9s setup %7.3f  hold %7.3f" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
foreach inst $new_cells {
    set pins [get_pins -of_objects [get_cells [$inst getName]]]
    report_checks -through $pins -path_delay max -format end -scenes {ss shift_ss}
    report_checks -through $pins -path_delay min -format end -scenes {ff shift_ff}
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The change repairs nothing of the base's, so it must leave timing and the
# electrical limits met, as the base had them. The sample gate's latch
# borrows with a slack of 0, which rounding can leave a hair below.
set failing {}
foreach scene {ss ff shift_ss shift_ff} {
    foreach side {max min} {
        if {[worst_slack -$side -scene $scene] < -0.0005} {
            lappend failing "$scene $side [worst_slack -$side -scene $scene]"
        }
    }
}
set limits [limit_count]
if {[llength $failing] > 0 || $limits > 0} {
    write_db $out/change_unclean.odb
    error "eco: the change leaves [join $failing {, }] and $limits limit violations"
}

source $env(FLOW_DIR)/checks.tcl
check_supplies
check_placement -verbose
check_npc_guards
detailed_route -check_only -output_drc $final/route_drc.rpt
check_antennas -report_file $final/antenna.rpt

write_db $out/10_change.odb
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
