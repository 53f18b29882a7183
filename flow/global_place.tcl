# ============================================================================
# global_place.tcl    Global placement, scan stitching and port buffers
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)

read_db $out/3_scan.odb
source $env(FLOW_DIR)/views.tcl
read_sdc $env(SDC_FILE)

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
# Other cells may share a region, so port and repair buffers can still
# stand beside the registers that it holds.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc hold_to_box {name box cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst [$block findInst [get_full_name $cell]]
    }
    puts [format "region %-14s %4d registers in %.0f %.0f %.0f %.0f" $name [llength $cells] {*}$box]
}

proc pin_span {patterns} {
    set low inf
    set high -inf
    foreach port [get_ports $patterns] {
        set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
        set low [expr {min($low, [$box yMin] / $::dbu)}]
        set high [expr {max($high, [$box yMax] / $::dbu)}]
    }
    return [list $low $high]
}

# Sample and decoder port registers, found from the ports, sit at their pins
set port_registers {}
foreach cell [concat \
    [get_fanout -from [get_ports -filter "direction == input" {smp_* dec_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" {smp_* dec_*}] -startpoints_only -only_cells]] {
    if {[get_full_name $cell] ne "" && [get_property $cell is_sequential]
        && ![string match *sdlclkp* [get_property $cell ref_name]]} {
        lappend port_registers $cell
    }
}
lassign [pin_span {smp_* dec_*}] low high
set west [expr {[$core xMin] / $dbu}]
hold_to_box port_registers [list $west [expr {$low - $port_box_margin}] \
    [expr {$west + $port_box_width}] [expr {$high + $port_box_margin}]] [lsort -unique $port_registers]

# Report FIFO storage on clk_smp west of the track banks, above the lane 1
# band, and its clk_host side in the east channel beside the report pins
set banks [get_cells -filter "ref_name =~ sky130_sram_*" u_tracker.*]
set bank_west inf
set bank_east -inf
foreach bank $banks {
    set box [[$block findInst [get_full_name $bank]] getBBox]
    set bank_west [expr {min($bank_west, [$box xMin] / $dbu - $macro_halo)}]
    set bank_east [expr {max($bank_east, [$box xMax] / $dbu + $macro_halo)}]
}
set lane_top [[lindex [[$block findRegion lane_1] getBoundaries] 0] yMax]
set south [expr {$lane_top / $dbu}]
lassign $fifo_box_size width height
set storage [get_cells -filter "full_name =~ u_report.*" [all_registers -cells -clock clk_smp]]
hold_to_box report_storage [list [expr {$bank_west - $width}] $south $bank_west [expr {$south + $height}]] $storage

lassign [pin_span rpt_*] low high
set east [expr {[$core xMax] / $dbu}]
hold_to_box report_output [list [expr {$bank_east + $host_box_gap}] [expr {$low - $port_box_margin}] \
    [expr {$east - $host_box_gap}] [expr {$high + $port_box_margin}]] [all_registers -cells -clock clk_host]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set_placement_padding -instances [get_cells u_beam*] -left $beam_padding -right $beam_padding
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $env(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# Ports held by case analysis get no buffer from buffer_ports. Behind its
# own buffer scan_en is an inner net, which repair_design builds a tree for.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $port] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
repair_design
report_design_area

source $env(FLOW_DIR)/checks.tcl
check_supplies
check_constraints

write_db $out/4_global.odb
write_def $out/4_global.def
write_verilog $out/4_global.v
