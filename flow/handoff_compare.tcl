# ============================================================================
# handoff_compare.tcl    Port slacks, flat or through the timing model
# ============================================================================

set design $env(DESIGN)

# Libraries of one corner
foreach lib $env(LIB_FILES) {
    read_liberty $lib
}

# Block
if {$env(COMPARE_SIDE) eq "flat"} {
    read_verilog $env(VIEW_NETLIST)
    link_design $design
    read_spef $env(VIEW_SPEF)
    read_sdc $env(VIEW_SDC)
} else {
    read_liberty $env(VIEW_MODEL)
    read_verilog $env(COMPARE_WRAPPER)
    link_design ${design}_wrapper
    read_sdc $env(VIEW_SDC)

    # The model's clock-to-output arcs are nominal, so its parent derates
    # them by the block's cell derates
    set_timing_derate -early -cell_delay 0.95 [get_lib_cells */$design]
    set_timing_derate -late  -cell_delay 1.05 [get_lib_cells */$design]
    puts "fact model [get_full_name [get_lib_cells */$design]] [get_property [get_cells u_block] ref_name]"
}

# Clock pins
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# An input that reaches a latch while it is open borrows time, and the timer
# reports its setup slack there as 0. Its margin is the borrow still allowed,
# or the worst slack of the paths the latch passes it on to, whichever is
# less, because a later arrival moves both by the same amount.
proc borrow_margin {port latch_pin slack} {
    close [file tempfile report]
    report_checks -from $port -to $latch_pin -path_delay max -digits 6 > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    file delete $report

    if {![regexp -line {^\s*max time borrow\s+(-?[0-9.]+)} $text -> max_borrow] ||
        ![regexp -line {^\s*actual time borrow\s+(-?[0-9.]+)} $text -> borrow]} {
        error "no time borrowing information for [get_full_name $port] at [get_full_name $latch_pin]"
    }
    if {$borrow <= 0} {
        return $slack
    }

    set latch [get_cells -of_objects $latch_pin]
    set instance [get_full_name $latch]
    set outputs [get_pins -of_objects $latch -filter "direction == output"]
    set passed none
    foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set path_slack [expr {[$path slack] * 1e12}]
        if {$passed eq "none" || $path_slack < $passed} {
            set passed $path_slack
        }
    }
    if {$passed eq "none"} {
        error "latch $instance passes no timed path on"
    }
    set left [expr {($max_borrow - $borrow) * 1e3}]
    puts "fact latch [get_full_name $port] [get_full_name $latch_pin] [expr {$borrow * 1e3}] $left $passed"
    return [expr {min($left, $passed)}]
}

# Worst setup and hold slack of each port, in ps
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        puts "fact clock $name"
        continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set worst none
        # A later search frees the ends of an earlier one, so each end is
        # read before a latch is looked into
        set ends {}
        set latched 0
        foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set latch [expr {$delay eq "max" && [$end is_latch_check]}]
            lappend ends [list $latch [$end pin] [expr {[$end slack] * 1e12}]]
            set latched [expr {$latched || $latch}]
        }

        # Past a latch, the worst register end is needed as well
        if {$latched} {
            set ends {}
            foreach end [find_timing_paths $side $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
                lappend ends [list [$end is_latch_check] [$end pin] [expr {[$end slack] * 1e12}]]
            }
        }

        foreach end $ends {
            lassign $end latch pin slack
            if {$latch} {
                set slack [borrow_margin $port $pin $slack]
            }
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks $worst
    }
    puts "fact port $name $direction [join $slacks]"
}
