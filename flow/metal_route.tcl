# ============================================================================
# metal_route.tcl    Routing of the changed nets alone
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)
set_thread_count $env(LAYOUT_THREADS)

# The router redraws neighbours and clock trunks of a routed database
# whatever their wire type, so this scratch session holds every other net
# as special wiring, shape for shape. It reads the DEF, since the same edit
# on a database read from .odb stops the session.
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $out/metal_edit.def
set block [ord::get_db_block]

set handle [open $out/metal_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
set routed [dict create]
foreach name $changed {
    dict set routed $name 1
}

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held {}
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            } else {
                odb::dbSBox_create $special $via $x $y NONE
            }
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "eco: [llength $held] nets held as special wiring, $boxes shapes"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $routing_layers -clock $clock_layers
source $env(FLOW_DIR)/npc_guards.tcl
global_route -congestion_report_file $out/metal_congestion.rpt
detailed_route -output_drc $out/metal_route_drc.rpt -verbose 0

# Every changed net that has loads is routed, and no other net has wires
set open {}
foreach name $changed {
    set net [$block findNet $name]
    set pins [llength [$net getITerms]]
    incr pins [llength [$net getBTerms]]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {[llength $open] > 0} {
    error "eco: [llength $open] changed nets have no wires: [join $open {, }]"
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]] && [$net getWire] ne "NULL"} {
        error "eco: [$net getName] was routed but not changed"
    }
}
# Only the changed nets are taken from this session, so the held wiring is
# dropped before the DEF is written (some of its patches have no even width
# for a special path)
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $out/metal_route.def
