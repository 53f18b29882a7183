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
        && ![string match *sdlclkp* [get_property $cell ref_name]]
        && ![string match u_clocks.u_gate_* [get_full_name $cell]]} {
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

# SRAM capture registers, found as the registers whose D pin an SRAM read
# data pin drives, sit beside their read port. The read data nets are kept
# out of every repair, because no cell may stand between a pin and its
# capture register.
set capture_sites {}
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    set inst [$block findInst [get_full_name $macro]]
    set box [$inst getBBox]
    foreach port {dout0 dout1} {
        set captures {}
        set low inf
        set high -inf
        set edge 0
        foreach iterm [$inst getITerms] {
            if {![string match "$port\\\[*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                set register [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [[$register getMaster] isSequential]} {
                    lappend captures [get_cells [string map {[ \\[ ] \\]} [$register getName]]]
                    lappend capture_sites [list $register $iterm]
                }
            }
            set_dont_touch [get_nets [$net getName]]
            set pin [$iterm getBBox]
            set low [expr {min($low, [$pin xMin] / double($dbu))}]
            set high [expr {max($high, [$pin xMax] / double($dbu))}]
            set edge [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
        if {[llength $captures] == 0} {
            continue
        }

        # Lane registers among them leave their lane group
        foreach cell $captures {
            set group [[$block findInst [get_full_name $cell]] getGroup]
            if {$group ne "NULL"} {
                $group removeInst [$block findInst [get_full_name $cell]]
            }
        }

        if {$edge - [$box yMin] < [$box yMax] - $edge} {
            set top [expr {[$box yMin] / double($dbu) - $macro_halo}]
            set bottom [expr {$top - $read_port_depth}]
        } else {
            set bottom [expr {[$box yMax] / double($dbu) + $macro_halo}]
            set top [expr {$bottom + $read_port_depth}]
        }
        set name [string trim [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$port" _] _]
        hold_to_box $name [list [expr {$low - $read_port_margin}] $bottom [expr {$high + $read_port_margin}] $top] \
            $captures
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The clock gate cells are kept as synthesis built them: the timing-driven
# repairs would otherwise take a port gate's enable inverter out with the
# inverter that drives its chip select.
set gate_cells [get_cells {u_clocks.u_gate_*.u_* *.u_gate?.u_*}]
set_dont_touch $gate_cells

set_placement_padding -instances [get_cells u_beam*] -left $beam_padding -right $beam_padding
global_placement -timing_driven -density $place_density

# The placer spreads the capture registers along their box in any order,
# so each one is moved under its own read data pin, in the row nearest the
# macro that lies wholly in its box.
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
foreach site $capture_sites {
    lassign $site register iterm
    set master [$register getMaster]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
    set macro [[$iterm getInst] getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
        set top [expr {[$macro yMin] - $halo}]
        set y [expr {$row_y + int(floor(double($top - [$master getHeight] - $row_y) / $row_height)) * $row_height}]
    } else {
        set bottom [expr {[$macro yMax] + $halo}]
        set y [expr {$row_y + int(ceil(double($bottom - $row_y) / $row_height)) * $row_height}]
    }
    $register setLocation $x $y
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $env(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# Ports held by case analysis get no buffer from buffer_ports, and the
# repair leaves the constant nets behind them alone. Each gets its own
# buffer, and the case is lifted during the repair, so that scan_en and
# test_mode get buffer trees like any other net.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $port] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# The scan outputs are constant while test_mode is held low, so they get
# their port buffers here too
foreach port [get_ports scan_out*] {
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $port] \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_touch $gate_cells
report_design_area

source $env(FLOW_DIR)/checks.tcl
check_supplies
check_constraints

write_db $out/4_global.odb
write_def $out/4_global.def
write_verilog $out/4_global.v
