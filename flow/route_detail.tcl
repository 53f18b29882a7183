# ============================================================================
# route_detail.tcl    Decap cells and detailed routing
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)

read_db $out/7_global_route.odb
source $env(FLOW_DIR)/views.tcl
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Guards against npc.2
# ----------------------------------------------------------------------------
# Every decap cell has a nitride poly cut that breaks npc.2 beside the cells
# of npc_cells, so a free site on either side of them takes a fill cell
# without that layer first.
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
        set cell [odb::dbInst_create $block $guard NPC_GUARD_[incr guards]]
        $cell setOrient [$inst getOrient]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set taken($y,$x) 1
    }
}
puts "npc guards: $guards fill cells"

# ----------------------------------------------------------------------------
# Decap and fill cells
# ----------------------------------------------------------------------------
# The rows are filled ahead of the router, because decap cells placed later
# can break spacing to its wires. Fill cells take the gaps that are too
# narrow for a decap cell.
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect

source $env(FLOW_DIR)/checks.tcl
check_supplies

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Antennas that the drawn wires bring are cured with metal bridges, which
# add no cells to the full rows.
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -bridge_antennas \
    -output_drc $out/route_drc.rpt \
    -verbose 1

# The clock trunks are held to met4 and met5 at double width, where a bridge
# finds no room. What is left gets diodes from a second pass, which takes
# their sites from the decap and fill cells.
if {[check_antennas] > 0} {
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $out/route_drc.rpt \
        -verbose 1
}
check_antennas -report_file $out/antenna_detail.rpt

write_db $out/8_route.odb
