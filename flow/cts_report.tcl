# ============================================================================
# cts_report.tcl    Clock insertion and slack of one corner
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/cts_trunk.tcl
set out $env(LAYOUT_DIR)
set corner $env(CTS_CORNER)

set_thread_count $env(LAYOUT_THREADS)
foreach lib $env(CTS_CORNER_LIBS) {
    read_liberty $lib
}
read_db $out/6_cts.odb
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met5}
if {[info exists env(LAYOUT_VIEWS_HOOK)]} {
    source $env(LAYOUT_VIEWS_HOOK)
}
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing

set handle [open $out/cts_timing.rpt a]
puts $handle "Corner $corner, func mode, propagated clocks, wires estimated from the global routes\n"

# ----------------------------------------------------------------------------
# Insertion by branch
# ----------------------------------------------------------------------------
# Late rising arrival at the clock pins, derated, from the clock ports
proc insertion_row {handle name sinks} {
    lassign [statistics [late_arrivals $sinks]] count low mean high
    set slew 0.0
    foreach iterm $sinks {
        set slew [expr {max($slew, [get_property [get_pins [sink_name $iterm]] slew_max_rise])}]
    }
    puts $handle [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $name $count $low $mean $high \
        [expr {$high - $low}] $slew]
    return $mean
}

set port_sinks [port_register_sinks {smp_* dec_*}]
set smp_sinks {}
puts $handle [format "%-22s %6s %8s %8s %8s %8s %8s" branch pins "min" "mean" "max" "spread" "slew"]
foreach {branch driver} $clock_branches {
    set sinks [branch_sinks [branch_net $driver]]
    set registers {}
    set macros {}
    foreach iterm $sinks {
        if {[is_macro_pin $iterm]} {
            lappend macros $iterm
        } else {
            lappend registers $iterm
        }
    }
    insertion_row $handle "$branch registers" $registers
    if {[llength $macros] > 0} {
        insertion_row $handle "$branch SRAM pins" $macros
    }
    if {![string match clk_* $branch]} {
        lappend smp_sinks {*}$sinks
    }
}
set smp_mean [insertion_row $handle "clk_smp all" $smp_sinks]
lassign [statistics [late_arrivals $port_sinks]] count low mean high
insertion_row $handle "port registers" $port_sinks
puts $handle [format "\nPort registers lie %.3f to %+.3f ns from the clk_smp mean of %.3f ns.\n" \
    [expr {$low - $smp_mean}] [expr {$high - $smp_mean}] $smp_mean]

# ----------------------------------------------------------------------------
# SRAM read ports against their capture registers
# ----------------------------------------------------------------------------
# Read data leaves after the falling edge, so a capture register clocked
# before its SRAM loses that time from the half cycle
puts $handle [format "%-40s %8s %8s %8s" "SRAM clock pin" clock capture "skew"]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach {clock data} {clk0 dout0 clk1 dout1} {
        set ends [get_fanout -from [get_pins -quiet "[$inst getName]/${data}*"] -endpoints_only]
        set captures {}
        foreach pin $ends {
            set capture [[sta::sta_to_db_pin $pin] getInst]
            if {[$capture findITerm CLK] ne "NULL"} {
                lappend captures [$capture findITerm CLK]
            }
        }
        if {[llength $captures] == 0} {
            continue
        }
        set arrival [clock_arrival [get_pins "[$inst getName]/$clock"]]
        lassign [statistics [late_arrivals $captures]] count low mean high
        puts $handle [format "%-40s %8.3f %8.3f %+8.3f" "[$inst getName]/$clock" $arrival $low \
            [expr {$low - $arrival}]]
    }
}
puts $handle ""

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------
puts $handle [format "%-10s %-6s %10s %12s %10s %10s" clock check "WNS (ns)" "TNS (ns)" failing endpoints]
foreach clock {clk_smp clk_host clk_ring} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -path_group $clock \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        set total 0.0
        set failing 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq ""} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} {
            set worst nan
        }
        puts $handle [format "%-10s %-6s %10.3f %12.3f %10d %10d" $clock $check $worst $total $failing \
            [llength $paths]]
    }
}
puts $handle ""
close $handle

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach clock {clk_smp clk_host clk_ring} {
    report_checks -path_delay max -path_group $clock -group_path_count 2 -fields {slew fanout} -digits 3 \
        >> $out/cts_timing.rpt
}
report_checks -path_delay min -path_group clk_smp -group_path_count 2 -fields {slew fanout} -digits 3 \
    >> $out/cts_timing.rpt
