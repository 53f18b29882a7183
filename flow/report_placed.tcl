# ============================================================================
# report_placed.tcl    Placed timing and area at the slow corner
# ============================================================================

set out $env(LAYOUT_DIR)

read_db $out/5_place.odb
source $env(FLOW_DIR)/views.tcl
read_sdc $env(SDC_FILE)
estimate_parasitics -placement

set report $out/placed_timing.rpt
set handle [open $report w]

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------
puts $handle "Placed timing, func mode, ideal clocks, estimated wires\n"
puts $handle [format "%-10s %10s %12s %10s %10s" clock "WNS (ns)" "TNS (ns)" failing endpoints]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $name \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq ""} {
            set worst $slack
        }
        set unit [lindex [split [get_full_name [get_property $path endpoint]] ./] 0]
        regsub {\[[0-9]+\]$} $unit {} unit
        if {![info exists unit_slack($name,$unit)] || $slack < $unit_slack($name,$unit)} {
            set unit_slack($name,$unit) $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        set worst nan
    }
    puts $handle [format "%-10s %10.3f %12.3f %10d %10d" $name $worst $total $failing [llength $paths]]
}
puts $handle ""

# ----------------------------------------------------------------------------
# Worst slack by unit
# ----------------------------------------------------------------------------
puts $handle [format "%-10s %-16s %10s" clock "unit or port" "WNS (ns)"]
foreach key [lsort [array names unit_slack]] {
    lassign [split $key ,] clock unit
    puts $handle [format "%-10s %-16s %10.3f" $clock $unit $unit_slack($key)]
}
puts $handle ""
close $handle

# ----------------------------------------------------------------------------
# Worst paths and constraint gaps
# ----------------------------------------------------------------------------
foreach clock [get_clocks *] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 5 \
        -fields {capacitance slew fanout} -digits 3 >> $report
}
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
check_setup -verbose >> $report

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
report_design_area >> $report
report_cell_usage >> $report

puts [exec sed -n 1,40p $report]
