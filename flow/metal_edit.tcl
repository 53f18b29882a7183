# ============================================================================
# metal_edit.tcl    Spare connections of a metal-only change
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)

read_db $env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set base_insts [dict create]
foreach inst [$block getInsts] {
    dict set base_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Lookups and edits for the change script
# ----------------------------------------------------------------------------
set changed_nets [dict create]
set new_nets {}
set used_spares {}
set moved_pins {}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_pin_net {name pin} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin is on no net"
    }
    return [$iterm getNet]
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {first second} {
    lassign [eco_centre $first] x1 y1
    lassign [eco_centre $second] x2 y2
    return [expr {hypot($x1 - $x2, $y1 - $y2) / double($::dbu)}]
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $name
    dict set ::changed_nets $name 1
    return $net
}

# Only spare cells take new inputs and outputs. A cell of the base may move
# one input pin to another net (a register's data or scan input).
proc eco_connect {name pin net} {
    set inst [eco_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    if {![string match spare_* $name]} {
        if {![$iterm isInputSignal]} {
            error "eco: $name/$pin of the base is not an input"
        }
        lappend ::moved_pins "$name/$pin"
    } elseif {$name ni $::used_spares} {
        lappend ::used_spares $name
    }
    # Spares and their tie nets are dont_touch, which holds against the edit
    # too, so the mark is lifted for the edit and put back after it
    set old [$iterm getNet]
    set marked [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend marked $old [$old isDoNotTouch]
    }
    foreach {object mark} $marked {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] 1
    foreach {object mark} $marked {
        $object setDoNotTouch $mark
    }
}

# Output net of the one gate of a master pattern whose inputs are exactly
# the nets given
proc eco_gate_output {pattern nets} {
    set found {}
    set wanted [lsort [lmap net $nets {$net getName}]]
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        set output ""
        foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$other isInputSignal]} {
                lappend inputs [[$other getNet] getName]
            } elseif {[$other isOutputSignal]} {
                set output [$other getNet]
            }
        }
        if {[lsort $inputs] eq $wanted && $output ne ""} {
            lappend found $output
        }
    }
    if {[llength [lsort -unique $found]] != 1} {
        error "eco: [llength $found] gates of $pattern on [join $wanted {, }]"
    }
    return [lindex $found 0]
}

# Leaf net of a clock branch whose driver stands nearest the register
proc eco_nearest_leaf {pattern name} {
    set inst [eco_inst $name]
    set best ""
    foreach net [$::block getNets] {
        if {![string match $pattern [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set length [eco_distance [$iterm getInst] $inst]
                if {$best eq "" || $length < $best_length} {
                    set best $net
                    set best_length $length
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf $pattern"
    }
    puts [format "eco: %s clocked from %s, its driver %.1f um away" $name [$best getName] $best_length]
    return $best
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# A spare register joins the chain hop (one register's output straight into
# the next one's scan input) that it lengthens least, away from the
# synchronizers, in a chain with room.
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

proc eco_scan_next {inst} {
    set net [[$inst findITerm Q] getNet]
    for {set hop 0} {$net ne "NULL" && $hop < 8} {incr hop} {
        set through "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
            if {[$iterm isInputSignal]} {
                set through [eco_repeater_output [$iterm getInst]]
            }
        }
        set net [expr {$through eq "NULL" ? "NULL" : [$through getNet]}]
    }
    return ""
}

# Output of a buffer, inverter or delay cell: one input and one output
proc eco_repeater_output {inst} {
    if {[[$inst getMaster] isSequential]} {
        return "NULL"
    }
    set inputs 0
    set output "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [expr {$inputs == 1 ? $output : "NULL"}]
}

proc eco_chain_of {inst} {
    for {set seen 0} {$inst ne "" && $seen < 1000} {incr seen} {
        set name [string map {\\ ""} [$inst getName]]
        if {[dict exists $::chain_last $name]} {
            return [dict get $::chain_last $name]
        }
        set inst [eco_scan_next $inst]
    }
    return ""
}

set chain_added [dict create]
proc eco_scan_insert {name} {
    set inst [eco_inst $name]
    set best ""
    foreach iterm [$::block getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCD" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set next [$iterm getInst]
        set previous ""
        foreach other [[$iterm getNet] getITerms] {
            if {[[$other getMTerm] getName] eq "Q"} {
                set previous [$other getInst]
            }
        }
        if {$previous eq "" || $next eq $inst || [string match *sync* [$previous getName]]
            || [string match *sync* [$next getName]] || [string match spare_* [$next getName]]} {
            continue
        }
        set detour [expr {[eco_distance $previous $inst] + [eco_distance $inst $next]
            - [eco_distance $previous $next]}]
        if {$detour > 60.0 || ($best ne "" && $detour >= $best_detour)} {
            continue
        }
        set chain [eco_chain_of $next]
        if {$chain eq ""} {
            continue
        }
        lassign $chain index domain length
        if {[dict exists $::chain_added $index]} {
            incr length [dict get $::chain_added $index]
        }
        if {$domain ne "clk_smp" || $length >= $::scan_chain_max} {
            continue
        }
        set best [list $previous $next $index]
        set best_detour $detour
    }
    if {$best eq ""} {
        error "eco: no chain hop near $name has room"
    }
    lassign $best previous next index
    eco_connect $name SCD [[$previous findITerm Q] getNet]
    eco_connect $name SCE [[$next findITerm SCE] getNet]
    eco_connect [$next getName] SCD [[$inst findITerm Q] getNet]
    dict incr ::chain_added $index
    puts [format "eco: %s joins chain %s after %s, before %s, %.1f um longer" $name $index \
        [$previous getName] [$next getName] $best_detour]
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
source $env(ECO_EDITS)

# ----------------------------------------------------------------------------
# Checks and record
# ----------------------------------------------------------------------------
# No cell is added, removed, moved, turned or resized
if {[llength [$block getInsts]] != [dict size $base_insts]} {
    error "eco: the change adds or removes cells"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_insts $name]} {
        error "eco: $name is not in the base"
    }
    if {[dict get $base_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "eco: $name differs from the base"
    }
}

# Every used spare has each input on a net of the change, and every new net
# a driver and a load
foreach name $used_spares {
    foreach iterm [[eco_inst $name] getITerms] {
        if {[$iterm isInputSignal] && [string match spare_*_lo [[$iterm getNet] getName]]} {
            puts "eco: note $name/[[$iterm getMTerm] getName] stays tied low"
        }
    }
}
foreach name $new_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
        incr loads [$iterm isInputSignal]
    }
    if {$drivers != 1 || $loads < 1} {
        error "eco: new net $name has $drivers drivers and $loads loads"
    }
}

# The changed nets lose their wires, and are routed again by the next stage
set changed [lsort [dict keys $changed_nets]]
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set handle [open $out/metal_nets.txt w]
puts $handle [join $changed "\n"]
close $handle

set handle [open $out/metal_spares.tsv w]
puts $handle "# spare cells of the change: written by the metal-only change stage"
puts $handle "# cell <instance> <master> <pin:net ...>"
foreach name [lsort $used_spares] {
    set inst [eco_inst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]:[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    puts $handle [join [list cell $name [[$inst getMaster] getName] {*}$pins] "\t"]
}
foreach pin $moved_pins {
    lassign [split $pin /] name pin_name
    puts $handle [join [list moved $name $pin_name [[eco_pin_net $name $pin_name] getName]] "\t"]
}
close $handle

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

puts "eco: [llength $used_spares] spare cells used, [llength $moved_pins] base pins moved,\
    [llength $new_nets] new nets, [llength $changed] nets to route"
write_def $out/metal_edit.def
write_db $out/metal_edit.odb
