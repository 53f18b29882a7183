# ============================================================================
# route_global.tcl    Global routing and antenna repair
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)

read_db $out/6_cts.odb
source $env(FLOW_DIR)/views.tcl
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Antenna values of the SRAMs and the diode
# ----------------------------------------------------------------------------
# The SRAM views state no gate area, so nets into them would pass the
# antenna check unrepaired. Each input is given the area that the sign-off
# copy of the view states.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "BLOCK"} {
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_gate_area
            }
        }
    }
}

# The kit's view gives the diode a gate area besides its diffusion, so each
# diode would dilute the very ratio it is placed to cure. Its pin keeps the
# diffusion alone, as in the views that sign-off reads.
foreach mterm [[[ord::get_db] findMaster $diode_cell] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        $mterm createDefaultAntennaModel
    }
}

# ----------------------------------------------------------------------------
# Padding against npc.2
# ----------------------------------------------------------------------------
source $env(FLOW_DIR)/npc_guards.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $routing_layers -clock $clock_layers

# Against the small gate area of an SRAM input a single via4 cut already
# breaks the cut ratio. A signal net into one SRAM alone stays below met5,
# while nets shared by stacked SRAMs keep met5 to cross them.
set sram_loads [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set sram_loads [$net getName] [$inst getName] 1
        }
    }
}
set local_nets [dict keys [dict filter $sram_loads script {name loads} {expr {[dict size $loads] == 1}}]]
set_net_routing -layers $sram_net_layers [get_nets $local_nets]

global_route \
    -congestion_report_file $out/congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin $antenna_margin

# ----------------------------------------------------------------------------
# Nets across the SRAMs
# ----------------------------------------------------------------------------
# A signal net that still breaks the rule crosses an SRAM on met5, with no
# row near the wire for a diode or repeater. Each of its failing loads gets
# a buffer beside it, whose larger gate takes the charge of the crossing.
# Clock nets keep the tree as built and get their diodes in detailed
# routing.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set round 0
while {[check_antennas -report_file $out/antenna_left.rpt] > 0 && [incr round] <= $antenna_rounds} {
    set handle [open $out/antenna_left.rpt]
    set report [read $handle]
    close $handle

    set crossings [dict create]
    foreach section [lrange [split [string map [list "\nNet: " \x01] "\n$report"] \x01] 1 end] {
        set name [lindex [split $section \n] 0]
        if {[[$block findNet $name] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach part [lrange [split [string map [list "  Pin: " \x01] $section] \x01] 1 end] {
            if {[string match *VIOLATED* $part] && [regexp {^\s*(\S+)} $part -> pin]} {
                dict lappend crossings $name $pin
            }
        }
    }
    if {[dict size $crossings] == 0} {
        break
    }

    global_route -start_incremental
    dict for {name pins} $crossings {
        set x 0
        set y 0
        foreach pin $pins {
            set box [[$block findInst [string range $pin 0 [string last / $pin]-1]] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
        }
        insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $pins] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name antenna_crossing -net_name antenna_crossing
    }
    detailed_placement
    global_route -end_incremental
    repair_antennas $diode_cell -ratio_margin $antenna_margin
}
check_placement -verbose
check_antennas -report_file $out/antenna_global.rpt

estimate_parasitics -global_routing

source $env(FLOW_DIR)/checks.tcl
check_supplies

write_db $out/7_global_route.odb
