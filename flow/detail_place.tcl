# ============================================================================
# detail_place.tcl    Legal placement in the rows
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)

read_db $out/4_spares.odb
source $env(FLOW_DIR)/views.tcl
read_sdc $env(SDC_FILE)
set_dont_use $env(DONT_USE_CELLS)

source $env(FLOW_DIR)/npc_guards.tcl
set_placement_padding -instances [get_cells u_beam*] -left $beam_padding -right $beam_padding

# ----------------------------------------------------------------------------
# SRAM port gates
# ----------------------------------------------------------------------------
# Each port gate goes beside its SRAM clock pin, just outside the macro's
# halo, so that its inverter drives a short wire to the pin and its latch
# stands beside its NAND, whose gating hold rests on the latch's own delay.
# A pin on a west or east edge gets the cells on its own row, the inverter
# nearest the macro; a pin on a north or south edge gets them on the row
# beyond the halo. Legalization then takes them to the nearest free sites.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * $dbu)}]
set port_gates {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
        continue
    }
    set wrapper [regsub {\.u_macro$} [$macro getName] ""]
    set outline [$macro getBBox]
    foreach port {0 1} {
        set cells {}
        foreach part {enable latch nand cell} {
            set inst [$block findInst $wrapper.u_gate$port.u_$part]
            if {$inst eq "NULL"} {
                error "SRAM port gate cell $wrapper.u_gate$port.u_$part is not in the netlist"
            }
            lappend cells $inst
        }
        set pin [[$macro findITerm clk$port] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list \
            [list [expr {$pin_x - [$outline xMin]}] west] [list [expr {[$outline xMax] - $pin_x}] east] \
            [list [expr {$pin_y - [$outline yMin]}] south] [list [expr {[$outline yMax] - $pin_y}] north]]
        set edge [lindex [lsort -integer -index 0 $edges] 0 1]
        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        set y $pin_y
        switch $edge {
            west  { set x [expr {[$outline xMin] - $halo - $width}] }
            east  { set x [expr {[$outline xMax] + $halo}]; set cells [lreverse $cells] }
            south { set x $pin_x; set y [expr {[$outline yMin] - $halo - $row_height}] }
            north { set x $pin_x; set y [expr {[$outline yMax] + $halo}] }
        }
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        lappend port_gates [list $wrapper.u_gate$port $pin_x $pin_y]
    }
}

estimate_parasitics -placement
detailed_placement

# The gates keep their sites from here on. A NAND far from its pin, or a
# latch far from its NAND, would break the gate's timing.
foreach entry $port_gates {
    lassign $entry gate pin_x pin_y
    set latch [[$block findInst $gate.u_latch] getBBox]
    set nand [[$block findInst $gate.u_nand] getBBox]
    set cell [[$block findInst $gate.u_cell] getBBox]
    set to_pin [expr {(abs([$cell xMin] - $pin_x) + abs([$cell yMin] - $pin_y)) / double($dbu)}]
    set to_nand [expr {(abs([$latch xMin] - [$nand xMin]) + abs([$latch yMin] - [$nand yMin])) / double($dbu)}]
    puts [format "port gate %-36s inverter %6.1f um from its pin, latch %5.1f um from its NAND" $gate $to_pin $to_nand]
    if {$to_pin > $port_gate_reach || $to_nand > $port_gate_reach / 2} {
        error "port gate $gate stands too far from its pin or its latch from its NAND"
    }
    foreach part {enable latch nand cell} {
        [$block findInst $gate.u_$part] setPlacementStatus FIRM
    }
}

# SRAM capture registers are fixed at their read ports from here on,
# because improve_placement would draw them towards their loads.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                [$load getInst] setPlacementStatus FIRM
            }
        }
    }
}
improve_placement
check_placement -verbose

source $env(FLOW_DIR)/checks.tcl
check_supplies

write_db $out/5_place.odb
write_def $out/5_place.def
write_verilog $out/5_place.v
