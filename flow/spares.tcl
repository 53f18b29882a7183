# ============================================================================
# spares.tcl    Spare cell groups on a grid over the logic
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)

read_db $out/4_global.odb
source $env(FLOW_DIR)/views.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------
# Squares are counted from the core's lower left corner. A square of half
# the pitch only gets a group of its own when its centre lies more than a
# quarter of the pitch from every other group.
proc square_centre {x y pitch} {
    set i [expr {int(floor(($x - $::core_x) / $pitch))}]
    set j [expr {int(floor(($y - $::core_y) / $pitch))}]
    return [list [expr {$::core_x + round(($i + 0.5) * $pitch)}] [expr {$::core_y + round(($j + 0.5) * $pitch)}]]
}

set pitch [expr {round($spare_pitch * $dbu)}]
set dense_pitch [expr {round($spare_dense_pitch * $dbu)}]
set macro_outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macro_outlines [$inst getBBox]
    }
}
proc over_macro {x y} {
    foreach box $::macro_outlines {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# The enable latches of the clock gates stand beside the gates and the
# SRAM clock pins, away from the logic, and are no registers that a spare
# would serve. A register that global placement left over a macro anchors
# no group and is left out of the reach below, since legalization moves it
# off to the macro's edge.
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE" || [string match *__dlxtn_* [$master getName]]} {
        continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[over_macro $x $y]} {
        continue
    }
    lappend register_points [$inst getLocation]
    set base([square_centre $x $y $pitch]) 1
    if {[lindex [split [$inst getName] .] 0] in $spare_dense_units} {
        set dense([square_centre $x $y $dense_pitch]) 1
    }
}

set anchors [array names base]
foreach centre [array names dense] {
    lassign $centre x y
    set alone 1
    foreach other $anchors {
        lassign $other other_x other_y
        if {hypot($x - $other_x, $y - $other_y) <= $dense_pitch / 2} {
            set alone 0
            break
        }
    }
    if {$alone} {
        lappend anchors $centre
    }
}
set anchors [lsort -integer -index 1 [lsort -integer -index 0 $anchors]]
puts [format "spares: %d registers, %d squares of %.0f um, %d groups" \
    $registers [array size base] $spare_pitch [llength $anchors]]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Fixed cells, macros and every blockage are taken. Cells of global
# placement are not, since detailed placement moves them off the groups.
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
proc take {box} {
    for {set y [expr {$::core_y + (([$box yMin] - $::core_y) / $::row_height) * $::row_height}]} \
        {$y < [$box yMax]} {incr y $::row_height} {
        lappend ::taken($y) [list [$box xMin] [$box xMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        take [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    take [$blockage getBBox]
}

# First free x at or east of x for a cell of this width, within the row
# span that holds x, or -1
proc free_x {y x width limit} {
    if {![info exists ::row_spans($y)]} {
        return -1
    }
    set moved 1
    while {$moved} {
        set moved 0
        if {[info exists ::taken($y)]} {
            foreach span $::taken($y) {
                lassign $span low high
                if {$low < $x + $width && $high > $x} {
                    set x [expr {$::core_x + (($high - $::core_x + $::site_width - 1) / $::site_width) * $::site_width}]
                    set moved 1
                }
            }
        }
        if {$x + $width > $limit} {
            return -1
        }
    }
    foreach span $::row_spans($y) {
        lassign $span low high orient
        if {$x >= $low && $x + $width <= $high} {
            return [list $x $orient]
        }
    }
    return -1
}

# Sites of one group with its lower row at y, from x eastward, or an empty
# list
proc group_sites {x y} {
    set sites {}
    set limit [expr {$x + round(2 * $::spare_row_width)}]
    foreach cells $::spare_rows {
        set left $x
        foreach {name cell} $cells {
            set width [[$::db findMaster sky130_fd_sc_hd__$cell] getWidth]
            set pad [expr {"sky130_fd_sc_hd__$cell" in $::npc_cells ? $::site_width : 0}]
            set found [free_x $y $left [expr {$width + 2 * $pad}] $limit]
            if {$found eq -1} {
                return {}
            }
            lassign $found left orient
            lappend sites [list $name $cell [expr {$left + $pad}] $y $orient]
            incr left [expr {$width + 2 * $pad}]
        }
        incr y $::row_height
    }
    return $sites
}

set spare_row_width 0
foreach cells $spare_rows {
    set width 0
    foreach {name cell} $cells {
        incr width [[$db findMaster sky130_fd_sc_hd__$cell] getWidth]
        if {"sky130_fd_sc_hd__$cell" in $npc_cells} {
            incr width [expr {2 * $site_width}]
        }
    }
    set spare_row_width [expr {max($spare_row_width, $width)}]
}

# Nearest free position to the anchor, tried in order of distance
set search [expr {round($spare_search * $dbu)}]
set x_step [expr {20 * $site_width}]
proc candidates {anchor_x anchor_y} {
    set list {}
    set reach_rows [expr {$::search / $::row_height}]
    set reach_steps [expr {$::search / $::x_step}]
    set centre_row [expr {($anchor_y - $::core_y) / $::row_height}]
    set centre_x [expr {$::core_x + (($anchor_x - $::core_x - $::spare_row_width / 2) / $::site_width) * $::site_width}]
    for {set row -$reach_rows} {$row <= $reach_rows} {incr row} {
        set y [expr {$::core_y + ($centre_row + $row) * $::row_height}]
        for {set step -$reach_steps} {$step <= $reach_steps} {incr step} {
            set x [expr {$centre_x + $step * $::x_step}]
            lappend list [list [expr {hypot($x - $centre_x, $y - $anchor_y)}] $x $y]
        }
    }
    return [lsort -real -index 0 $list]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set plan [open $out/spare_plan.tsv w]
puts $plan "# spare plan: written by the spare stage of the layout flow"
puts $plan "# group <name> <anchor x um> <anchor y um>"
puts $plan "# cell <group> <instance> <master> <x um> <y um> <orient> <pin:net ...>"

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

set index 0
set created {}
set spare_points {}
set moved_most 0
proc place_group {anchor_x anchor_y} {
    global block db plan index created spare_points moved_most spare_high_pins
    set group [format g%02d $index]
    set sites {}
    foreach candidate [candidates $anchor_x $anchor_y] {
        lassign $candidate distance x y
        set sites [group_sites $x $y]
        if {[llength $sites]} {
            break
        }
    }
    if {![llength $sites]} {
        error "spares: no free sites within $::spare_search um of [microns $anchor_x] [microns $anchor_y]"
    }
    set moved_most [expr {max($moved_most, $distance)}]
    puts $plan "group\t$group\t[microns $anchor_x]\t[microns $anchor_y]"

    set low [odb::dbNet_create $block spare_${group}_lo]
    set high [odb::dbNet_create $block spare_${group}_hi]
    foreach site $sites {
        lassign $site name cell x y orient
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        set inst [odb::dbInst_create $block $master spare_${group}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        take [$inst getBBox]
        lappend created $inst
        if {[$master isSequential]} {
            lappend spare_points [list $x $y]
        }

        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            set iterm [$inst findITerm $pin]
            if {$pin eq "HI"} {
                $iterm connect $high
            } elseif {$pin eq "LO"} {
                $iterm connect $low
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {$pin in $spare_high_pins ? $high : $low}]
            }
            set net [$iterm getNet]
            lappend pins "$pin:[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
        set def_orient [dict get {R0 N MX FS MY FN R180 S} $orient]
        puts $plan "cell\t$group\t[$inst getName]\t[$master getName]\t[microns $x]\t[microns $y]\t$def_orient\t[join $pins { }]"
    }
    foreach net [list $low $high] {
        $net setSigType SIGNAL
        $net setDoNotTouch 1
    }
    incr index
}

foreach anchor $anchors {
    place_group {*}$anchor
}

# A group displaced around a macro can leave registers out of reach. The
# farthest of them then gets a group of its own, until every register lies
# within the reach, less a margin for detailed placement.
set reach [expr {($spare_reach - $spare_reach_margin) * $dbu}]
set added 0
while {1} {
    set worst 0
    foreach point $register_points {
        lassign $point x y
        set nearest inf
        foreach spare $spare_points {
            lassign $spare spare_x spare_y
            set nearest [expr {min($nearest, hypot($x - $spare_x, $y - $spare_y))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set farthest $point
        }
    }
    if {$worst <= $reach} {
        break
    }
    place_group {*}$farthest
    incr added
}
puts [format "spares: %d groups added for reach, every register within %.1f um of a spare register" \
    $added [expr {$worst / $dbu}]]
close $plan
global_connect

# Registers are left free, because the clock tree builder stops at a register
# it may not touch even when its clock pin is tied
foreach inst $created {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

set area 0
foreach inst $created {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "spares: %d groups, %d cells, %.0f um2, placed up to %.1f um from their anchors" \
    $index [llength $created] [expr {double($area) / $dbu / $dbu}] [expr {$moved_most / $dbu}]]

write_db $out/4_spares.odb
