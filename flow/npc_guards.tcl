# ============================================================================
# npc_guards.tcl    Padding and fill guards against npc.2
# ============================================================================

# The nitride poly cut of the cells in npc_cells breaks npc.2 against most
# neighbours, and only the fill, tap and diode cells have none. Placement
# keeps a free site on both sides of these cells, and each free site there
# takes a guard fill cell before the rows are filled.
set_placement_padding -masters $npc_cells -left 1 -right 1

# ----------------------------------------------------------------------------
# Guard cells
# ----------------------------------------------------------------------------
proc place_npc_guards {} {
    global npc_cells npc_guard_cell
    set block [ord::get_db_block]
    set guard [[ord::get_db] findMaster $npc_guard_cell]
    set site_width [$guard getWidth]

    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    set blocked {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
            set taken([$box yMin],$x) 1
        }
    }

    set guards 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $npc_cells} {
            continue
        }
        set box [$inst getBBox]
        set y [$box yMin]
        foreach x [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
            if {[info exists taken($y,$x)]} {
                continue
            }
            set inside 0
            foreach span $row_spans($y) {
                lassign $span low high
                if {$x >= $low && $x + $site_width <= $high} {
                    set inside 1
                }
            }
            foreach area $blocked {
                lassign $area left bottom right top
                if {$x < $right && $x + $site_width > $left && $y < $top && $y >= $bottom} {
                    set inside 0
                }
            }
            if {!$inside} {
                continue
            }
            # Named by site, so that a later stage that keeps some guards
            # never meets a name twice
            set cell [odb::dbInst_create $block $guard NPC_GUARD_${x}_${y}]
            $cell setOrient [$inst getOrient]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set taken($y,$x) 1
            incr guards
        }
    }
    puts "npc guards: $guards fill cells"
    return $guards
}

# ----------------------------------------------------------------------------
# Check of the filled rows
# ----------------------------------------------------------------------------
# A cell that abuts an npc cell must be one without the cut layer.
proc check_npc_guards {} {
    global npc_cells fill_cells tap_cell diode_cell
    set clear [concat $fill_cells $tap_cell $diode_cell]
    set block [ord::get_db_block]

    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set left([$box yMin],[$box xMin]) $inst
        set right([$box yMin],[$box xMax]) $inst
    }

    set checked 0
    set faults 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $npc_cells} {
            continue
        }
        incr checked
        set box [$inst getBBox]
        set y [$box yMin]
        foreach key [list right($y,[$box xMin]) left($y,[$box xMax])] {
            if {![info exists $key]} {
                continue
            }
            set neighbour [set $key]
            set master [[$neighbour getMaster] getName]
            if {$master ni $clear} {
                puts "npc.2 risk: [$inst getName] abuts [$neighbour getName] ($master)"
                incr faults
            }
        }
    }
    puts "npc guards: $checked npc cells checked, $faults neighbours with the cut layer"
    if {$faults > 0} {
        error "$faults cells with a nitride poly cut abut cells of npc_cells"
    }
}
