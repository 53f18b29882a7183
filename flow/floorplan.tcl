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
# Margins are whole sites and rows, so that the core needs no snapping
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set margin_x [expr {ceil($core_space / $site_width) * $site_width}]
set margin_y [expr {ceil($core_space / $row_height) * $row_height}]

initialize_floorplan \
    -utilization $utilization \
    -aspect_ratio [expr {1.0 / $aspect_width}] \
    -core_space [list $margin_y $margin_y $margin_x $margin_x] \
    -site $site
make_tracks
report_design_area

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

write_db $out/1_floorplan.odb
