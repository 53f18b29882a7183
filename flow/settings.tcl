# ============================================================================
# settings.tcl    Layout settings from floorplan to detailed placement
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die and core are fixed at the figures that the floorplan of release
# 1.2 sized from its cell area, so that a later RTL change keeps the outline
# a parent floorplan was built on. The placed-design check still holds the
# starting utilization and the aspect to the targets below.
set die_area             {0.0 0.0 3020.92 2022.215}
set core_area            {10.12 10.88 3010.70 2010.08}
set utilization          46
set aspect_width         1.5
set site                 unithd

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_spacing        60.0
set stack_channel        180.0
set macro_edge_rows      30.0
set west_channel         120.0
set macro_halo           8.0
# A port gate's inverter stands within this of its SRAM clock pin, and its
# latch within half of it of its NAND
set port_gate_reach      40.0

# The beam column carries the MAC lanes and is the most congested, so its
# cells are padded by this many sites on each side.
set beam_padding         1

# Each MAC lane's registers are held to a band this deep beside the
# steering table, lane 0 below it and lane 1 above.
set lane_depth           240.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_horizontal met3
set pin_layer_vertical   met2
set pin_pitch            5.44

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set power_net            VDD
set ground_net           VSS
set rail_width           0.48
set strap_width          1.6
set strap_pitch          54.4
set tap_cell             sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance         14

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains          {clk_smp 14 clk_host 1 clk_ring 1}
set scan_chain_max       600
set scan_enable_fanout   100

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set routing_layers       met1-met5
set clock_layers         met3-met5
set place_density        0.60
set utilization_limit    60

# Sample and decoder port registers are held to the west channel, in a box
# this wide from the core edge and this far beyond the pins' span. The
# report FIFO's clk_smp storage is held to a box of this size west of the
# track banks, and its clk_host side to the east channel, clear of the
# halos and the core edge by the gap.
set port_box_width       60.0
set port_box_margin      20.0
set fifo_box_size        {240.0 240.0}
set host_box_gap         10.0

# Each SRAM's capture registers are held to a box this deep outside the
# macro halo, along the span of its read data pins and this far beyond.
set read_port_depth      24.0
set read_port_margin     12.0

# Routed wires came out up to a quarter above the placement estimate of
# the long buffered nets, so repairs keep this share of each limit in hand.
set cap_margin           25
set slew_margin          20

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A group stands at the centre of each square of this pitch that holds a
# register after global placement, so that no register lies more than 198 um
# from its square's centre. Squares of half the pitch give u_control and
# u_report, where later changes are most likely, groups of their own.
set spare_pitch          280.0
set spare_dense_pitch    140.0
set spare_dense_units    {u_control u_report}
set spare_search         300.0
set spare_reach          200.0
set spare_reach_margin   20.0

# Each group fills two rows, lower then upper, as name and cell. A cell of
# npc_cells keeps a free site on both sides, as placement pads it.
set spare_rows {
    {tie conb_1 dff0 sdfrtp_1 inv0 inv_2 nand0 nand2_1 nor0 nor2_1 mux0 mux2_1}
    {dff1 sdfrtp_1 inv1 inv_2 nand1 nand2_1 nor1 nor2_1 aoi0 a21oi_1 oai0 o21ai_1 xor0 xor2_1 buf0 buf_8}
}
# Inputs held high; every other input is tied low
set spare_high_pins      {RESET_B}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_port_buffer    sky130_fd_sc_hd__clkbuf_8
# clk_scan feed to the three clock muxes: a clock buffer every 1.3 mm at most
set scan_feed_cell       sky130_fd_sc_hd__clkbuf_16
set scan_feed_stage      1300.0
set clock_mux_cell       sky130_fd_sc_hd__mux2_8
set trunk_cell           sky130_fd_sc_hd__clkinv_16
set trunk_branch_cell    sky130_fd_sc_hd__clkinv_16
set trunk_branch_buffer  sky130_fd_sc_hd__clkbuf_16
# The ungated head is a small buffer, which loads the clk_smp mux little,
# ahead of an inverter that drives the trunk wire
set ungated_head_cells   {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkinv_16}
# Each gate's own inverter drives its trunk wire. A region named here takes
# these cells after it: the correlator and beam trunks have a node before
# their spines, and with one more inverter at the head their spines hang on
# the nodes rather than load the head's wire
set gate_head_cells      {sample {} correlator {sky130_fd_sc_hd__clkinv_16} beam {sky130_fd_sc_hd__clkinv_16} tracker {}}
# The clk_smp mux drives the four gate NANDs. Only the tracker, whose trunk
# is the longest, keeps the strongest NAND; the others take a smaller one,
# which loads the mux less
set gate_nand_cells      {sample sky130_fd_sc_hd__nand2_4 correlator sky130_fd_sc_hd__nand2_4 beam sky130_fd_sc_hd__nand2_4 tracker sky130_fd_sc_hd__nand2_8}
set spine_pre_cell       ""

# By the placement estimate a clkinv_16 stage costs least per millimetre
# with 1.0 to 1.6 mm of trunk wire, so the trunk takes long stages
set trunk_stage          1600.0

set node_fanout          3
set end_fanout           5
set end_open             1
set trunk_reach          2400.0
set trunk_node_share     0.25
set trunk_keepout        10.0
# Each trunk runs in a gap of its own between the met5 straps, which stand
# every 27.2 um from 1,003.68 um, so that no two trunks share its tracks
set trunk_detour         0.10
set trunk_rows           {sample 990.1 correlator 1017.3 beam 962.9 tracker 1044.5 ungated 1071.7}

# Fanout and span of each level below the trunk, bottom up. The span is
# the width and height of a cluster together, in um.
set tap_leaves           4
set tap_span             250.0
set distribution_level   1
set distribution_taps    3
set distribution_span    500.0
set spine_distributions  3
set spine_span           700.0
# A later trunk node is worth this much wire to a spine
set node_cost            300.0

set leaf_cluster         24
# A wider cluster left 280 um of leaf wire on a clkinv_8, and 169 ps of
# clock-pin slew at tt against 150 ps
set leaf_diameter        120
set leaf_cell            sky130_fd_sc_hd__clkinv_8
set leaf_skew            0.10
set balance_window       0.10
set balance_tolerance    0.03
set port_lead            0.40
set port_window          0.50

# The global routes of the tree came out 0.10 to 0.17 ns earlier than
# extraction at the latest pin, which the repair stage's balance takes up.
# An aim of 2.76 ns left an unpadded tracker tap at 3.02 ns (run r36).
set cts_insertion_aim    2.80

# smp_ready leaves 12.207 - 7.935 - 0.37 = 3.90 ns for the clock, the
# register's clock-to-output and the output buffer, which take 1.23 ns at
# ss on the routed layout, so its register is clocked by 2.67 ns at the
# latest. The padding cells land up to 0.07 ns off their table figures, so
# the port taps aim 0.12 ns before that on extracted wires.
set port_aim             2.55

# Taps that stand later than the aim without padding pull the mean up, so
# the other taps aim this far inside the port registers' window
set port_window_margin   0.10

# Clock insertion at ss is held to 3.0 ns on extracted wires. The taps aim
# at their mean, the clock pins of a padded tap came out up to 0.09 ns above
# it, and the sign-off extraction put them up to 0.06 ns later than the
# flow's (run r43: 3.009 ns at a pin of a tap balanced to 2.86 ns).
set insertion_aim        2.80

# Clock-pin slew is judged at tt (150 ps). On the release layout's
# extraction the ss slew of each register clock pin over 100 ps at tt was
# 1.51 to 1.86 times its tt slew, so a cell that drives clock pins at more
# than this at ss gets a stronger cell, and this holds them under 146 ps.
set clock_pin_slew       0.22
# A leaf cell whose input edge is slower than this is relieved by
# splitting its driver rather than itself
set clock_input_slew     0.40
set clock_strong_inverter sky130_fd_sc_hd__clkinv_16
set clock_strong_buffer  sky130_fd_sc_hd__clkbuf_16
set speed_gain_least     0.005
set setup_margin         0.25
set hold_margin          0.10

# Late delay at ss of each padding cell in front of a tap's cell, slowest
# last. The clock delay cells stand for several buffers, so that a tap near
# the root is padded by two or three cells rather than a long chain.
set pad_delays           {sky130_fd_sc_hd__clkbuf_16 0.25 sky130_fd_sc_hd__clkbuf_8 0.26 sky130_fd_sc_hd__clkbuf_4 0.30 sky130_fd_sc_hd__clkdlybuf4s18_2 0.42 sky130_fd_sc_hd__clkdlybuf4s25_2 0.61 sky130_fd_sc_hd__clkdlybuf4s50_2 1.05}
set tap_trim_inverters   {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
set tap_trim_buffers     {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set diode_cell           sky130_fd_sc_hd__diode_2
set antenna_margin       30
set antenna_buffer       sky130_fd_sc_hd__buf_8
set antenna_rounds       8

# The kit's SRAM views give their inputs no gate area, so this one is
# assumed by the flow and stated in the sign-off copies of the views.
set sram_gate_area       0.06
set sram_net_layers      met1-met4

set decap_cells          {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells           {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# The nitride poly cut of these cells stops short of their edge, so npc.2
# fails against most neighbours. Each keeps a free site, or a fill cell
# without that layer, on both sides.
set npc_cells            {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set npc_guard_cell       sky130_fd_sc_hd__fill_1

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# The sign-off run's extraction gives the long signal nets of the tracker
# column up to 10.5 % more capacitance than the flow's (run r20), and its
# setup slack came out up to 0.19 ns below the flow's on those paths (run
# r16), so an end inside this margin counts as failing
set eco_setup_margin     0.25
set eco_hold_margin      0.10
set eco_rounds           8
# The taps are balanced again in each of the first rounds, each on the
# extraction of the last, until a balance changes nothing. An added padding
# cell is timed on estimated wires until the next extraction, and run r41
# left the port taps 0.1 to 0.2 ns early after three rounds.
set eco_clock_rounds     6
set eco_antenna_passes   3
set eco_route_retries    2
# A signal net routed longer than this many times its pins' half perimeter,
# and longer than this in um, has gone round a crowded channel
set eco_detour_ratio     4.0
set eco_detour_least     1000.0

# Hold ends that the repair leaves get this delay cell, where setup slack
# exceeds its late delay at ss with some load
set eco_hold_cell        sky130_fd_sc_hd__dlygate4sd1_1
set eco_hold_cell_delay  0.50

# Each round prints how much the rerouted nets grew over what the repair
# saw, on nets of at least eco_growth_least fF. On the routed database that
# this stage was first run on, the 90th percentile of that growth in the
# first round was 1.16 to 1.22 in wire capacitance and 1.12 to 1.18 in load
# slew, and later rounds mostly stayed below 1.11. The limits keep
# 1 - 1/1.22 = 18 % and 1 - 1/1.18 = 15 % in hand, rounded. Nets that the
# router leads round a crowded area grow two to ten times and are repaired
# on their extracted wires in the next round.
set eco_cap_margin       20
set eco_slew_margin      15
# The constraints' slew limit, and the share of it that the repair stage
# keeps free on its own extraction
set design_max_slew      1.5
set eco_slew_guard       10
set eco_growth_least     10.0
