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

estimate_parasitics -placement
detailed_placement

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
