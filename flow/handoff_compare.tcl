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
        foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e12}]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks $worst
    }
    puts "fact port $name $direction [join $slacks]"
}
