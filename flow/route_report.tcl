# ============================================================================
# route_report.tcl    Routed figures and timing at the slow corner
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
set out $env(LAYOUT_DIR)
set final $env(FINAL_DIR)
set design $env(DESIGN)

read_db $final/$design.odb
source $env(FLOW_DIR)/views.tcl
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Markers and faults
# ----------------------------------------------------------------------------
proc count_markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set handle [open $path]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $markers
}

# The global router writes its report only where overflow is left
set overflow [count_markers $out/congestion.rpt]
detailed_route -check_only -output_drc $final/route_drc.rpt
set route_markers [count_markers $final/route_drc.rpt]
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $final/antenna.rpt]

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------
# Utilization counts cells, taps, diodes and macros over the core, and
# leaves out decap and fill.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set physical [concat $decap_cells $fill_cells]
set used_area 0.0
set count [dict create]
foreach kind {"standard cells" diodes taps macros "decap and fill"} {
    dict set count $kind 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical} {
        dict incr count "decap and fill"
        continue
    }
    if {[$master getType] eq "BLOCK"} {
        dict incr count macros
    } elseif {$name eq $diode_cell} {
        dict incr count diodes
    } elseif {$name eq $tap_cell} {
        dict incr count taps
    } else {
        dict incr count "standard cells"
    }
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report $final/route.rpt
set handle [open $report w]
puts $handle "Routed layout of $design\n"
puts $handle [format "%-34s %12d" "global-route overflow (gcell edges)" $overflow]
puts $handle [format "%-34s %12d" "router DRC markers" $route_markers]
puts $handle [format "%-34s %12d" "wiring faults" $wiring_faults]
puts $handle [format "%-34s %12d" "antenna violations" $antenna_faults]
puts $handle [format "%-34s %12.0f" "core area (um2)" $core_area]
puts $handle [format "%-34s %12.2f" "utilization (%)" [expr {100.0 * $used_area / $core_area}]]
dict for {kind number} $count {
    puts $handle [format "%-34s %12d" $kind $number]
}
puts $handle ""
close $handle

tee -file $report -append -quiet {report_wire_length -summary}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_parasitics -for_timing
set handle [open $report a]
puts $handle "\nExtracted timing, func mode, slow corner\n"
close $handle
foreach check {max min} {
    tee -file $report -append -quiet "report_worst_slack -$check -digits 3"
    tee -file $report -append -quiet "report_tns -$check -digits 3"
}

puts [exec cat $report]
