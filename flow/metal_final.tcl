# ============================================================================
# metal_final.tcl    Timing, checks and views of a metal-only change
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)
set final $env(FINAL_DIR)
set design $env(DESIGN)

# ----------------------------------------------------------------------------
# Corners, modes and layout
# ----------------------------------------------------------------------------
set_thread_count $env(LAYOUT_THREADS)
define_corners ss ff
foreach lib $env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $out/metal_spliced.def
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

set block [ord::get_db_block]
extract_parasitics -ext_model_file $env(LAYOUT_RC_RULES)
write_spef $out/metal_final.spef
read_spef $out/metal_final.spef

# ----------------------------------------------------------------------------
# Timing and limits
# ----------------------------------------------------------------------------
set handle [open $out/metal_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
set spares {}
set handle [open $out/metal_spares.tsv]
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "cell"} {
        lappend spares [lindex $line 1]
    }
}
close $handle

foreach scene {ss ff shift_ss shift_ff} {
    puts [format "eco: %-9s setup %7.3f  hold %7.3f" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
foreach name $spares {
    set pins [get_pins -of_objects [get_cells $name]]
    report_checks -through $pins -path_delay max -format end -scenes {ss shift_ss}
    report_checks -through $pins -path_delay min -format end -scenes {ff shift_ff}
}
report_checks -to [get_pins spare_g*_dff0/D] -path_delay max -scenes ss
report_checks -to [get_pins spare_g*_dff0/D] -path_delay min -scenes ff

# Limits as the repair stage counts them: against the design's slew limit
# less its guard, with scan_en and test_mode free
set_max_transition [expr {$design_max_slew * (1.0 - $eco_slew_guard / 100.0)}] [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_max_transition $design_max_slew [current_design]

# The change repairs nothing of the base's, so it must leave timing and the
# electrical limits met, as the base had them. The sample gate's latch
# borrows with a slack of 0, which rounding can leave a hair below.
set failing {}
foreach scene {ss ff shift_ss shift_ff} {
    foreach side {max min} {
        if {[worst_slack -$side -scene $scene] < -0.0005} {
            lappend failing "$scene $side [worst_slack -$side -scene $scene]"
        }
    }
}
if {[llength $failing] > 0 || $limits > 0} {
    write_db $out/metal_unclean.odb
    error "eco: the change leaves [join $failing {, }] and $limits limit violations"
}

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------
source $env(FLOW_DIR)/checks.tcl
source $env(FLOW_DIR)/npc_guards.tcl
check_supplies
check_placement -verbose
check_npc_guards
detailed_route -check_only -output_drc $final/route_drc.rpt
check_antennas -report_file $final/antenna.rpt

write_db $out/10_metal.odb
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
