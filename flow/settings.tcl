# ============================================================================
# settings.tcl    Layout settings from floorplan to detailed placement
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set utilization          46
set aspect_width         1.5
set core_space           10.0
set site                 unithd

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_spacing        60.0
set stack_channel        180.0
set macro_edge_rows      30.0
set west_channel         120.0
set macro_halo           8.0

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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_port_buffer    sky130_fd_sc_hd__clkbuf_4
set trunk_head_cell      sky130_fd_sc_hd__clkinv_8
set trunk_cell           sky130_fd_sc_hd__clkinv_16
set trunk_branch_cell    sky130_fd_sc_hd__clkinv_4
set ungated_head_cell    sky130_fd_sc_hd__clkinv_4
set trunk_stage          600.0
set trunk_keepout        10.0
set tap_span             450.0
set tap_least            20
set leaf_cluster         24
set leaf_skew            0.10
set balance_window       0.30
set balance_tolerance    0.05
set port_lead            0.40
set setup_margin         0.05
set hold_margin          0.10

# Late delay at ss of each padding cell in front of a tap inverter
set pad_delays           {sky130_fd_sc_hd__clkbuf_16 0.30 sky130_fd_sc_hd__clkbuf_8 0.34 sky130_fd_sc_hd__clkbuf_4 0.42 sky130_fd_sc_hd__clkbuf_2 0.47 sky130_fd_sc_hd__clkbuf_1 0.77}
set tap_trim_cells       {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set diode_cell           sky130_fd_sc_hd__diode_2
set antenna_margin       30
set antenna_layers       met1-met4
set antenna_rounds       4
set sram_gate_area       0.06
set decap_cells          {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells           {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
