# ============================================================================
# eco.tcl    Timing and limit repair on the routed database
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)
set final $env(FINAL_DIR)
set design $env(DESIGN)

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------
# Both modes are timed at both corners, so that hold repair in one mode
# cannot break the other.
set_thread_count $env(LAYOUT_THREADS)
define_corners ss ff
foreach lib $env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}

read_db $out/8_route.odb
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
set_dont_use $env(DONT_USE_CELLS)
source $env(FLOW_DIR)/npc_guards.tcl
source $env(FLOW_DIR)/clock_balance.tcl
set_placement_padding -instances [get_cells u_beam*] -left $beam_padding -right $beam_padding

set block [ord::get_db_block]
set clock_cells {u_clocks.u_mux_*.u_cell u_clocks.u_gate_*.u_* *.u_gate?.u_* scan_trunk_*}
lassign [split $routing_layers -] bottom_layer top_layer

# Input port nets that feed only their port buffer keep it through setup
# and limit repair
set input_port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL"
        && [llength [lmap iterm [$net getITerms] {expr {[clock_repeater [$iterm getInst]] ? [continue] : 1}}]] == 0} {
        lappend input_port_nets $net
    }
}

# ----------------------------------------------------------------------------
# Extraction and figures
# ----------------------------------------------------------------------------
# Nets named in a detailed route violation report
proc drc_nets {report} {
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                lappend nets $name
            }
        }
    }
    close $handle
    return [lsort -unique $nets]
}

# The timer sees a new extraction only once it is written and read back
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::env(LAYOUT_RC_RULES)
    write_spef $spef
    read_spef $spef
}

proc worst {side scenes} {
    return [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack $side -scene $scene}]]
}

# scan_en and test_mode are held by case analysis in both modes, which
# hides the limits on their nets, so the limits are counted and repaired
# with the functional mode's case lifted
proc lifted {script} {
    set_mode func
    unset_case_analysis [get_ports {scan_en test_mode}]
    set result [uplevel 1 $script]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    return $result
}

# Slew is counted against the design limit less a guard, because sign-off's
# extraction gives long nets up to a tenth more capacitance than the flow's:
# four report FIFO inputs at 1.49 ns here came out at 1.515 ns there
proc limit_violations {} {
    global design_max_slew eco_slew_guard
    set_mode func
    set_max_transition [expr {$design_max_slew * (1.0 - $eco_slew_guard / 100.0)}] [current_design]
    set count [lifted {expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}}]
    set_mode func
    set_max_transition $design_max_slew [current_design]
    return $count
}

# Prints slack and limits of every scene, and returns 1 when all are met
proc report_state {label} {
    foreach scene {ss ff shift_ss shift_ff} {
        puts [format "eco: %-8s %-9s setup %7.3f  hold %7.3f" $label $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    puts [format "eco: %-8s limits    slew %4d (worst slack %6.3f ns)  capacitance %4d (%6.1f fF)  fanout %4d" \
        $label [sta::max_slew_violation_count] [sta::max_slew_check_slack] \
        [sta::max_capacitance_violation_count] [expr {[sta::max_capacitance_check_slack] * 1e3}] \
        [sta::max_fanout_violation_count]]
    set scenes {ss ff shift_ss shift_ff}
    return [expr {[worst -max $scenes] >= 0 && [worst -min $scenes] >= 0 && [limit_violations] == 0}]
}

# A signal net that the router's passes leave over an antenna rule gets a
# buffer beside each failing pin, whose larger gate takes the charge, as in
# the global routing stage, and a clock net gets a diode there. Returns the
# number of cells.
proc buffer_antennas {report} {
    set block [ord::get_db_block]
    if {[check_antennas -report_file $report] == 0} {
        return 0
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set count 0
    foreach section [lrange [split [string map [list "\nNet: " \x01] "\n$text"] \x01] 1 end] {
        set name [lindex [split $section \n] 0]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach part [lrange [split [string map [list "  Pin: " \x01] $section] \x01] 1 end] {
            if {![string match *VIOLATED* $part] || ![regexp {^\s*(\S+)} $part -> pin]} {
                continue
            }
            set box [[$block findInst [string range $pin 0 [string last / $pin]-1]] getBBox]
            if {[$net getSigType] eq "CLOCK"} {
                # The clock tree is kept as built, so a clock net gets a diode
                set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::diode_cell] eco_diode_[incr ::eco_diodes]]
                foreach iterm [$diode getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
                $diode setLocation [$box xMin] [$box yMin]
                $diode setPlacementStatus PLACED
            } else {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
                insert_buffer -buffer_cell $::antenna_buffer -load_pins [get_pins $pin] -location [list $x $y] \
                    -buffer_name eco_antenna -net_name eco_antenna
            }
            incr count
        }
    }
    return $count
}

# Wire capacitance in fF and worst load slew in ns of the named nets
proc net_loads {names} {
    set scene [sta::find_scene ss]
    set loads [dict create]
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set timed [sta::db_net_to_sta $net]
        set slew 0.0
        foreach pin [sta::net_load_pins $timed] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        dict set loads $name [list [expr {[$timed wire_capacitance $scene max] * 1e15}] $slew]
    }
    return $loads
}

# Median and 90th percentile
proc spread {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        return {1.0 1.0}
    }
    return [list [lindex $values [expr {$count / 2}]] [lindex $values [expr {int(0.9 * ($count - 1))}]]]
}

# Signal nets routed far longer than their pins' half perimeter, as
# {name length span} in microns
proc detoured_nets {} {
    global eco_detour_ratio eco_detour_least
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {$ok} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set length [expr {double([$wire getLength]) / $dbu}]
        if {$length > $eco_detour_least && $length > $eco_detour_ratio * $span} {
            lappend found [list [$net getName] $length $span]
        }
    }
    return $found
}

proc terminals {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}

# Register clock pins are held below the slew that the clock-pin limit at
# typical allows at ss
proc clock_pins_met {label} {
    set worst [worst_leaf_slew]
    puts [format "eco: %-8s clock pins slew %.3f ns at ss against %.3f ns" $label $worst $::clock_pin_slew]
    return [expr {$worst <= $::clock_pin_slew}]
}

extract_wires $out/eco_0.spef
set clean [report_state start]
set clean [expr {[clock_pins_met start] && $clean && [check_antennas] == 0}]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Each round repairs what fails on extracted wires, routes the changed nets
# again and extracts once more. A net that the router takes round a crowded
# area can break a limit again, so the rounds go on until every check is
# met, the round limit is reached or a round changes no cell. The first
# rounds also balance the clock taps on the extraction, and a round whose
# balance changed the clock is never the last, so that the change is timed
# on the next round's extraction (run r35).
set late_tried {}
set eco_diodes 0
set eco_hold_options [expr {[info exists env(ECO_HOLD_OPTIONS)] ? $env(ECO_HOLD_OPTIONS) : ""}]
set round 0
set balanced 0
while {(!$clean || $round < $eco_clock_rounds || $balanced > 0) && [incr round] <= $eco_rounds} {
    remove_fillers
    array unset before
    array unset pins
    array unset extracted
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set scene [sta::find_scene ss]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            set pins([$net getName]) [terminals $net]
            set extracted([$net getName]) [expr {[[sta::db_net_to_sta $net] wire_capacitance $scene max] * 1e15}]
        }
    }

    # Repair
    # Each repair runs only where its check fails, because a repair that
    # tries and takes back its moves still leaves the nets it tried
    # without wires. For the same reason setup is repaired only where an
    # end falls inside the margin that no earlier round has tried. The
    # clock tree stays as built. Its buffers are still marked from the
    # clock tree stage, the gates and muxes are marked again here.
    set antenna_cells [buffer_antennas $out/eco_antenna.rpt]
    global_route -start_incremental
    if {[worst_leaf_slew] > $clock_pin_slew} {
        sharpen_leaves
    }
    set balanced 0
    if {$round <= $eco_clock_rounds} {
        set balanced [rebalance_taps]
    }
    set_dont_touch [get_cells $clock_cells]
    foreach net $input_port_nets {
        $net setDoNotTouch 1
    }
    if {[limit_violations] > 0} {
        lifted {repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin}
    }
    set late [lsort [lmap path [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
        -group_path_count 1000 -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]]
    if {[llength [lmap end $late {expr {$end in $late_tried ? [continue] : $end}}]] > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin
        set late_tried [lsort -unique [concat $late_tried $late]]
    }
    foreach net $input_port_nets {
        $net setDoNotTouch 0
    }

    # Each call repairs every scene, whichever mode is set. Options of the
    # tool's own, from its make include, keep the repair to ends under the
    # margin, because by default it also pads ends that meet it (0.6 ns at
    # ff on the sample port inputs).
    if {[worst -min {ss ff}] < 0} {
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$eco_hold_options
    }
    set_mode shift
    if {[worst -min {shift_ss shift_ff}] < 0} {
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$eco_hold_options
    }
    set_mode func

    # Hold ends that the repair left get a delay cell, where setup allows it
    set delays 0
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin slack_max] > $eco_setup_margin + $eco_hold_cell_delay} {
            insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
            incr delays
        }
    }

    # Placement of new and changed cells
    # Cells that the repair left alone are locked, so only new and resized
    # cells move to legal sites.
    set locked {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists before($name)]} {
            incr added
        } elseif {$before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            incr resized
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set removed [expr {[array size before] + $added - [llength [$block getInsts]]}]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    unset_dont_touch [get_cells $clock_cells]

    # Nets to route again
    # Every net whose pins changed or moved loses its wires, as do the nets
    # that the repair left without them.
    set changed {}
    set kept {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set terms [terminals $net]
        set same [expr {[info exists pins($name)] && $pins($name) eq $terms}]
        set moved [expr {!$same || ([$net getWire] eq "NULL" && [llength $terms] + [llength [$net getBTerms]] > 1)}]
        foreach iterm [$net getITerms] {
            if {$moved} {
                break
            }
            set inst [$iterm getInst]
            set cell [$inst getName]
            set moved [expr {![info exists before($cell)]
                || $before($cell) ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
        }
        if {$moved} {
            lappend changed $name
            if {$same} {
                lappend kept $name
            }
        }
    }
    set seen [net_loads $changed]
    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round, $added cells added ($delays delay cells at hold ends), $resized changed, $removed removed"
    puts "eco: round $round, [llength $changed] nets to route again, [llength $kept] of them with unchanged pins"
    global_route -end_incremental

    # Guards, fill and detailed route
    place_npc_guards
    filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
    global_connect

    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -bridge_antennas \
        -output_drc $out/eco_drc.rpt \
        -verbose 1

    # A reroute in the crowded tracker column can end with an open, whose
    # net then has guides and no wire. The nets of each violation lose their
    # wires and are routed again, at most twice.
    set retries 0
    while {[file size $out/eco_drc.rpt] > 0 && [incr retries] <= $eco_route_retries} {
        set nets [drc_nets $out/eco_drc.rpt]
        puts "eco: round $round, detailed route left violations, [llength $nets] nets routed again"
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route \
            -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer \
            -bridge_antennas \
            -output_drc $out/eco_drc.rpt \
            -verbose 1
    }

    # A net that the router took far round the crowded tracker column (3 mm
    # for 0.25 mm of pin span) is routed again under a length bound, which
    # makes the router take it first
    set detours [detoured_nets]
    if {[llength $detours] > 0} {
        global_route -start_incremental
        foreach entry $detours {
            lassign $entry name length span
            puts [format "eco: round %d, net %s routed %.0f um for %.0f um of pin span, routed again" $round $name $length $span]
            set_net_routing -max_length [expr {$span * (1.0 + $trunk_detour) + 50.0}] [get_nets $name]
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
        global_route -end_incremental
        detailed_route \
            -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer \
            -bridge_antennas \
            -output_drc $out/eco_drc.rpt \
            -verbose 1
    }

    # Rerouted nets can break the antenna rules again, and a plain pass of
    # the router cures them with diodes
    set passes 0
    while {[check_antennas] > 0 && [incr passes] <= $eco_antenna_passes} {
        detailed_route \
            -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer \
            -output_drc $out/eco_drc.rpt \
            -verbose 1
    }

    # Growth of the rerouted nets
    extract_wires $out/eco_$round.spef
    set routed [net_loads [dict keys $seen]]
    set kept_before 0.0
    set kept_after 0.0
    foreach name $kept {
        if {[dict exists $routed $name]} {
            set kept_before [expr {$kept_before + $extracted($name)}]
            set kept_after [expr {$kept_after + [lindex [dict get $routed $name] 0]}]
        }
    }
    set seen_total 0.0
    set routed_total 0.0
    set cap_ratios {}
    set slew_ratios {}
    set grown {}
    dict for {name figures} $seen {
        if {![dict exists $routed $name]} {
            continue
        }
        lassign $figures cap slew
        lassign [dict get $routed $name] routed_cap routed_slew
        set seen_total [expr {$seen_total + $cap}]
        set routed_total [expr {$routed_total + $routed_cap}]
        lappend grown [list $name [expr {$routed_cap - $cap}] $cap]
        if {$cap >= $eco_growth_least} {
            lappend cap_ratios [expr {$routed_cap / $cap}]
            lappend slew_ratios [expr {$routed_slew / max($slew, 1e-3)}]
        }
    }
    lassign [spread $cap_ratios] cap_median cap_upper
    lassign [spread $slew_ratios] slew_median slew_upper
    puts [format "eco: round %d, nets with unchanged pins: wire capacitance %.1f fF extracted before, %.1f fF after" \
        $round $kept_before $kept_after]
    puts [format "eco: round %d, all rerouted nets: %.1f fF as repaired, %.1f fF extracted after" \
        $round $seen_total $routed_total]
    puts [format "eco: round %d, growth of %d nets over %.0f fF, median and 90th percentile: capacitance %.3f %.3f, slew %.3f %.3f" \
        $round [llength $cap_ratios] $eco_growth_least $cap_median $cap_upper $slew_median $slew_upper]
    foreach entry [lrange [lsort -real -decreasing -index 1 $grown] 0 4] {
        lassign $entry name growth cap
        puts [format "eco: round %d, net %s grew by %.1f fF from %.1f fF" $round $name $growth $cap]
    }

    set clean [report_state "round $round"]
    set clean [expr {[clock_pins_met "round $round"] && $clean && [check_antennas] == 0}]
    report_check_types -max_slew -max_capacitance -max_fanout
    if {$added + $resized + $removed + $balanced == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Checks and final views
# ----------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {!$clean} {
    write_db $out/eco_unclean.odb
    error "timing or limits still fail after [expr {min($round, $eco_rounds)}] repair rounds"
}

source $env(FLOW_DIR)/checks.tcl
check_supplies
check_placement -verbose
check_npc_guards
detailed_route -check_only -output_drc $final/route_drc.rpt
check_antennas -report_file $final/antenna.rpt

write_db $out/9_eco.odb
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
