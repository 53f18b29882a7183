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
set_placement_padding -masters $npc_cells -left 1 -right 1
set_placement_padding -instances [get_cells u_beam*] -left $beam_padding -right $beam_padding

# ----------------------------------------------------------------------------
# State before the repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
    set pins($net) [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $env(LAYOUT_RC_RULES)
write_spef $out/eco_before.spef
read_spef $out/eco_before.spef
foreach mode {func shift} {
    set_mode $mode
    puts [format "eco: %-5s before, setup %7.3f  hold %7.3f" $mode [worst_slack -max] [worst_slack -min]]
}
set_mode func

remove_fillers
global_route -start_incremental

# The clock tree stays as built. Its buffers are still marked from the
# clock tree stage, the gates and muxes are marked again here.
set_dont_touch [get_cells {u_clocks.u_mux_*.u_cell u_clocks.u_gate_*.u_cell}]

# Extraction agrees with sign-off to some 20 ps, so a small margin is kept
set margin 0.10
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $margin
set_mode shift
repair_timing -hold -hold_margin $hold_margin -setup_margin $margin
set_mode func

# ----------------------------------------------------------------------------
# Placement of new and changed cells
# ----------------------------------------------------------------------------
# Cells that the repair left alone are locked, so only new and resized
# cells move to legal sites.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
unset_dont_touch [get_cells {u_clocks.u_mux_*.u_cell u_clocks.u_gate_*.u_cell}]

# Wires of every net whose pins changed or moved are removed for the router
set touched 0
foreach net [$block getNets] {
    set changed [expr {![info exists pins($net)]
        || $pins($net) ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![info exists before($name)]
                || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: $touched nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -bridge_antennas \
    -output_drc $out/eco_drc.rpt \
    -verbose 1
if {[check_antennas] > 0} {
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $out/eco_drc.rpt \
        -verbose 1
}

extract_parasitics -ext_model_file $env(LAYOUT_RC_RULES)
write_spef $out/eco_after.spef
read_spef $out/eco_after.spef
foreach mode {func shift} {
    set_mode $mode
    puts [format "eco: %-5s after, setup %7.3f  hold %7.3f" $mode [worst_slack -max] [worst_slack -min]]
}
set_mode func
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Checks and final views
# ----------------------------------------------------------------------------
source $env(FLOW_DIR)/checks.tcl
check_supplies
check_placement -verbose
detailed_route -check_only -output_drc $final/route_drc.rpt
check_antennas -report_file $final/antenna.rpt

write_db $out/9_eco.odb
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
