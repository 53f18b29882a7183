# ============================================================================
# cts.tcl    Clock trunks, leaf trees and repair at ss and ff
# ============================================================================

source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/cts_trunk.tcl
set out $env(LAYOUT_DIR)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, which both corners read
set_thread_count $env(LAYOUT_THREADS)
define_corners ss ff
foreach lib $env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}

read_db $out/5_place.odb
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met5}
if {[info exists env(LAYOUT_VIEWS_HOOK)]} {
    source $env(LAYOUT_VIEWS_HOOK)
}
set_mode func
read_sdc $env(SDC_FILE)

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $env(DONT_USE_CELLS)
source $env(FLOW_DIR)/npc_guards.tcl
set_placement_padding -instances [get_cells u_beam*] -left $beam_padding -right $beam_padding
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_cells {}
set trunk_keepouts [macro_keepouts $trunk_keepout]
set macro_boxes [macro_keepouts 0.0]

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------
# buffer_ports leaves clock inputs alone, so clk_host and clk_ring get their
# buffers here, inside the core at the pin. clk_smp has none: its test clock
# mux stands at the pin and takes the port directly.
foreach port {clk_host clk_ring} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 5000)}]
    insert_buffer -buffer_cell $clock_port_buffer -net [get_nets $port] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# clk_scan feed
# ----------------------------------------------------------------------------
# clk_scan enters at the south-west corner and reaches the three clock muxes
# in shift mode only. Functional repairs treat it as an unconstrained net and
# had strung small buffers and inverters along it, which put the clk_host
# mux 3.8 ns behind the clk_smp mux. The feed is built again here from clock
# buffers along the muxes' path, the clk_host mux last, since the clk_smp
# tree below its mux is the longest.
proc feed_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [clock_repeater $inst]} {
            lappend cells $inst {*}[feed_cells [driven_net $inst]]
        }
    }
    return $cells
}

proc feed_chain {net from to name} {
    global scan_feed_cell scan_feed_stage
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($length / $scan_feed_stage)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        # Along the path, north first, then east or west
        set reach [expr {$length * $stage / $stages}]
        set rise [expr {min($reach, abs($y1 - $y0))}]
        set y [expr {$y0 + ($y1 > $y0 ? $rise : -$rise)}]
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($reach - $rise)}]
        set net [trunk_cell $net $scan_feed_cell $x $y ${name}_$stage]
    }
    return $net
}

set scan_port [$block findBTerm clk_scan]
set scan_net [$scan_port getNet]
set scan_muxes {}
foreach domain {smp host ring} {
    set mux [$block findInst u_clocks.u_mux_$domain.u_cell]
    dict set scan_muxes $domain [list [$mux findITerm A1] {*}[sink_location [$mux findITerm A1]]]
}
foreach inst [lsort -unique [feed_cells $scan_net]] {
    set output [driven_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
foreach {domain entry} $scan_muxes {
    [lindex $entry 0] disconnect
}
set box [[lindex [$scan_port getBPins] 0] getBBox]
set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set pin_y [microns [expr {max([$box yMin], [$core yMin])}]]
set feed [trunk_cell $scan_net $scan_feed_cell $pin_x $pin_y scan_trunk_0]
set from [list $pin_x $pin_y]
foreach domain {smp ring host} {
    lassign [dict get $scan_muxes $domain] iterm x y
    set feed [feed_chain $feed $from [list $x $y] scan_trunk_$domain]
    $iterm connect $feed
    set from [list $x $y]
}

# The clk_smp mux drives the four gates and the ungated branch, so it is
# sized up here
set mux [$block findInst u_clocks.u_mux_smp.u_cell]
$mux swapMaster [[ord::get_db] findMaster $clock_mux_cell]
foreach {branch nand} $gate_nand_cells {
    [$block findInst u_clocks.u_gate_$branch.u_nand] swapMaster [[ord::get_db] findMaster $nand]
}

# ----------------------------------------------------------------------------
# Trunks and taps of clk_smp
# ----------------------------------------------------------------------------
# Registers on the sample and decoder ports get taps of their own, so that
# they can be clocked ahead of the rest
# SRAM clock pins are reached through their port gates, each of which
# takes a tap's place, at its NAND
set port_sinks [port_register_sinks {smp_* dec_*}]
set tap_nets {}
set port_nets {}
set gate_nets {}

foreach {branch driver} [concat $region_gates {ungated u_clocks.u_mux_smp.u_cell}] {
    set inst [$block findInst $driver]
    set sinks [branch_sinks [driven_net $inst]]
    set others {}
    set port_pins {}
    set gates {}
    foreach iterm $sinks {
        set gate [pin_gate $iterm]
        if {$gate ne ""} {
            lassign [sink_location [[$block findInst $gate.u_nand] findITerm A]] x y
            lappend gates [list $gate $x $y]
        } elseif {$iterm in $port_sinks} {
            lappend port_pins $iterm
        } else {
            lappend others $iterm
        }
    }
    set head_cells [expr {$branch eq "ungated" ? $ungated_head_cells : [dict get $gate_head_cells $branch]}]
    set box [$inst getBBox]
    lassign [build_branch $branch [driven_net $inst] $head_cells [microns [$box xMax]] [microns [$box yMin]] \
        $others $port_pins $gates] nets ports gated
    lappend tap_nets {*}$nets {*}$ports
    lappend gate_nets {*}$gated
    foreach net $ports {
        lappend port_nets [$net getName]
    }
    puts [format "%-10s %5d sinks, %3d taps, %2d port taps, %2d port gates" $branch [llength $sinks] \
        [expr {[llength $nets] + [llength $ports]}] [llength $ports] [llength $gated]]
}
if {[llength $gate_nets] != 20} {
    error "[llength $gate_nets] SRAM port gates found on the clk_smp branches, not 20"
}
global_connect

# Half the perimeter of a net's pins, and some room, as the length its
# route may take. The router routes such nets first, so that the trunks
# cross the steering table on met5 ahead of the signal nets.
proc net_reach {net} {
    global trunk_detour
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [sink_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$span * (1.0 + $trunk_detour) + 50.0}]
}

# The trunk and spine wires, each gate's own trunk wire among them, go on
# the upper layers under a rule of their own at the minimum width and
# spacing: their resistance is small, and a wider wire only adds
# capacitance that the cells must drive. The short distribution and tap
# nets keep the clock layers, so that they leave met5 to the trunks.
create_ndr -name clock_trunk -width {li1:met5 *1} -spacing {li1:met5 *1}
set trunk_drivers [lmap {branch driver} $region_gates {$block findInst $driver}]
foreach inst $trunk_cells {
    if {[regexp {_(trunk|spine)_} [$inst getName]]} {
        lappend trunk_drivers $inst
    }
}
foreach inst $trunk_drivers {
    set net [driven_net $inst]
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers met4-met5 -max_length [net_reach $net] [get_nets [$net getName]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# clk_host and clk_ring take the tree builder's own leaf trees
set leaf_roots {}
foreach driver {u_clocks.u_mux_host.u_cell u_clocks.u_mux_ring.u_cell} {
    lappend leaf_roots [[branch_net $driver] getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_roots -no_gate_clones -apply_ndr none \
    -sink_clustering_size $leaf_cluster -sink_clustering_max_diameter $leaf_diameter \
    -sink_clustering_buffer $leaf_cell -max_skew $leaf_skew
flatten_taps $tap_nets
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Taps are balanced on the global routes of the tree, and padding cells
# are legalized and routed round by round.
start_clock_routes
report_taps [concat $tap_nets $gate_nets] $port_nets
balance_taps [concat $tap_nets $gate_nets] $port_nets
report_taps [concat $tap_nets $gate_nets] $port_nets
end_clock_routes

puts [format "%-10s %6s %8s %8s %8s" branch sinks "min" "mean" "max"]
foreach {branch driver} $clock_branches {
    lassign [statistics [late_arrivals [branch_sinks [branch_net $driver]]]] count low mean high
    puts [format "%-10s %6d %8.3f %8.3f %8.3f" $branch $count $low $mean $high]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again now that
# it is built. The tree's own cells are kept out of the repair.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

foreach {branch driver} $clock_branches {
    set_dont_touch [get_cells [clock_tree_cells [branch_net $driver]]]
}
set_dont_touch [get_cells {*_port_buffer* scan_trunk_* u_clocks.u_mux_*.u_cell u_clocks.u_gate_*.u_* *.u_gate?.u_*}]

# An input port net that feeds only its port buffer is kept while setup and
# limits are repaired: a removed buffer had hung the rst_host_n synchronizer
# on the port net. Hold repair pads the scan inputs' own nets.
set input_port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL"
        && [llength [lmap iterm [$net getITerms] {expr {[clock_repeater [$iterm getInst]] ? [continue] : 1}}]] == 0} {
        lappend input_port_nets $net
        $net setDoNotTouch 1
    }
}

# The setup margin covers what hold repair and legalization take back
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
foreach net $input_port_nets {
    $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Hold in shift mode
# ----------------------------------------------------------------------------
# The scan inputs have no minimum delay, so each first register of a chain
# sees the whole shift clock insertion as hold. The shift constraints join
# as a second mode at both corners, and hold repair pads those inputs.
read_sdc -mode shift [file join [file dirname $env(SDC_FILE)] shift.sdc]
define_scene shift_ss -mode shift -liberty $env(LIB_FILES)
define_scene shift_ff -mode shift -liberty $env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_mode func
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area

# The gates and muxes, the SRAM port gates among them, are kept from this
# stage's repairs alone. Their enable and select pins are signal loads,
# which antenna repair may still buffer.
unset_dont_touch [get_cells {u_clocks.u_mux_*.u_cell u_clocks.u_gate_*.u_* *.u_gate?.u_*}]

source $env(FLOW_DIR)/checks.tcl
check_supplies

write_db $out/6_cts.odb
write_def $out/6_cts.def
write_verilog $out/6_cts.v
