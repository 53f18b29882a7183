# ============================================================================
# floorplan.tcl    Outline, macro columns, pins, keep-outs and taps
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
source $env(FLOW_DIR)/views.tcl

read_verilog $env(NETLIST)
link_design $env(DESIGN)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
make_tracks
report_design_area

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} {
        break
    }
}

# ----------------------------------------------------------------------------
# Floorplan facts for the placement scripts
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

set facts [open $out/floorplan.facts w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $facts "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $facts "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
puts $facts "site [microns [$row_site getWidth]] [microns [$row_site getHeight]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        puts $facts "macro [$inst getName] [$master getName] [microns [$master getWidth]] [microns [$master getHeight]]"
    }
}
foreach bterm [$block getBTerms] {
    puts $facts "port [$bterm getName] [$bterm getIoType]"
}
close $facts

# ----------------------------------------------------------------------------
# Macro columns and keep-outs
# ----------------------------------------------------------------------------
exec python3 $env(FLOW_DIR)/macros.py $out/floorplan.facts $env(FLOW_DIR)/settings.tcl \
    > $out/macros_placed.tcl
source $out/macros_placed.tcl

# ----------------------------------------------------------------------------
# Pins by interface edge
# ----------------------------------------------------------------------------
exec python3 $env(FLOW_DIR)/pins.py $out/floorplan.facts $env(FLOW_DIR)/settings.tcl \
    > $out/pins_placed.tcl
source $out/pins_placed.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
    -tapcell_master $tap_cell \
    -distance $tap_distance \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------
# The clk_smp mux and the four regional gates are fixed beside the clk_smp
# pin before placement, which would otherwise pull each gate toward the
# middle of its region. Each cell takes the first free sites of its row,
# counted in rows from the pin's row and in microns from the core edge, so
# that a gate's latch, NAND and inverter stand in this order east of the
# mux.
set root_cells {
    u_clocks.u_mux_smp.u_cell              0  4.0
    u_clocks.u_gate_sample.u_latch         2  4.0
    u_clocks.u_gate_sample.u_nand          2  4.0
    u_clocks.u_gate_sample.u_cell          2  4.0
    u_clocks.u_gate_correlator.u_latch     1  4.0
    u_clocks.u_gate_correlator.u_nand      1  4.0
    u_clocks.u_gate_correlator.u_cell      1  4.0
    u_clocks.u_gate_beam.u_latch          -1  4.0
    u_clocks.u_gate_beam.u_nand           -1  4.0
    u_clocks.u_gate_beam.u_cell           -1  4.0
    u_clocks.u_gate_tracker.u_latch       -2  4.0
    u_clocks.u_gate_tracker.u_nand        -2  4.0
    u_clocks.u_gate_tracker.u_cell        -2  4.0
}

set clock_pin [lindex [[$block findBTerm clk_smp] getBPins] 0]
set pin_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
set site_dbu [$row_site getWidth]
set row_dbu [$row_site getHeight]
set pin_row [expr {($pin_y - [$core yMin]) / $row_dbu}]

# Taps and fixed cells near the west edge
set reach [expr {[$core xMin] + round(200.0 * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getBBox] xMin] < $reach} {
        lappend taken [$inst getBBox]
    }
}

foreach {name row_offset edge_offset} $root_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock root cell $name is not in the netlist"
    }
    set width [[$inst getMaster] getWidth]
    set y [expr {[$core yMin] + ($pin_row + $row_offset) * $row_dbu}]
    set x [expr {[$core xMin] + int(ceil($edge_offset * $dbu / $site_dbu)) * $site_dbu}]

    # Slide east to the first free sites
    set moved 1
    while {$moved} {
        set moved 0
        foreach box $taken {
            if {[$box yMin] < $y + $row_dbu && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
                set x [expr {[$core xMin] + int(ceil(double([$box xMax] - [$core xMin]) / $site_dbu)) * $site_dbu}]
                set moved 1
            }
        }
    }

    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [$inst getBBox]
}

write_db $out/1_floorplan.odb
