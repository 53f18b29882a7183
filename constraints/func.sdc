# ============================================================================
# func.sdc    Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_smp  -period 12.207 [get_ports clk_smp]
create_clock -name clk_host -period 16.0   [get_ports clk_host]
create_clock -name clk_ring -period 50.0   [get_ports clk_ring]

set_clock_uncertainty -setup 0.37 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.48 [get_clocks clk_host]
set_clock_uncertainty -setup 1.5  [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_smp clk_host clk_ring}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock muxes select the functional clocks, reset
# synchronizers are in use and every register loads its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs reach only the scan data pins, which scan_en low ignores,
# so they are held low rather than timed against a functional clock.
set_case_analysis 0 [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Library default. The SRAM address and mask pins, whose own 0.04 ns limit
# no cell can meet, are held to it at sign-off. The timer takes no limit on
# a pin from the constraints, so the flow's copies of the SRAM views hold
# every SRAM input to their default_max_transition of 0.5 ns instead.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Sample and decoder ports, clk_smp, west
# ----------------------------------------------------------------------------

# 65 % and 45 % of 12.207 ns, from the edge at the clk_smp port
set_input_delay  -clock clk_smp -max 7.935 [get_ports -filter "direction == input"  smp_*]
set_input_delay  -clock clk_smp -min 0.0   [get_ports -filter "direction == input"  smp_*]
set_output_delay -clock clk_smp -max 7.935 [get_ports -filter "direction == output" smp_*]
set_output_delay -clock clk_smp -min 0.0   [get_ports -filter "direction == output" smp_*]

set_input_delay  -clock clk_smp -max 5.494 [get_ports -filter "direction == input"  dec_*]
set_input_delay  -clock clk_smp -min 0.0   [get_ports -filter "direction == input"  dec_*]
set_output_delay -clock clk_smp -max 5.494 [get_ports -filter "direction == output" dec_*]
set_output_delay -clock clk_smp -min 0.0   [get_ports -filter "direction == output" dec_*]

# ----------------------------------------------------------------------------
# Report port, clk_host, east
# ----------------------------------------------------------------------------

# 40 % of 16.0 ns
set_input_delay  -clock clk_host -max 6.4 [get_ports -filter "direction == input"  rpt_*]
set_input_delay  -clock clk_host -min 0.0 [get_ports -filter "direction == input"  rpt_*]
set_output_delay -clock clk_host -max 6.4 [get_ports -filter "direction == output" rpt_*]
set_output_delay -clock clk_host -min 0.0 [get_ports -filter "direction == output" rpt_*]

# ----------------------------------------------------------------------------
# Register ring, clk_ring, north
# ----------------------------------------------------------------------------

# 40 % of 50.0 ns
set_input_delay  -clock clk_ring -max 20.0 [get_ports -filter "direction == input"  ring_*]
set_input_delay  -clock clk_ring -min 0.0  [get_ports -filter "direction == input"  ring_*]
set_output_delay -clock clk_ring -max 20.0 [get_ports -filter "direction == output" ring_*]
set_output_delay -clock clk_ring -min 0.0  [get_ports -filter "direction == output" ring_*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset ports reach only synchronizers: both stages of each reset
# synchronizer, and the first stage of the FIFO flush in clk_host. A port is
# bounded by the shortest period of the domains that it clears, and no
# synchronizer edge has a hold relation to the pin.
# Each port is given an arrival at its own clock's edge, because the flush
# synchronizer samples rst_smp_n as data and needs a timed start point.
set_input_delay -clock clk_smp  0.0 [get_ports rst_smp_n]
set_input_delay -clock clk_host 0.0 [get_ports rst_host_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
set_max_delay 12.207 -ignore_clock_latency -from [get_ports {rst_smp_n rst_host_n}]
set_max_delay 50.0   -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_smp_n rst_host_n rst_ring_n}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# clk_smp and clk_host exchange Gray pointers through two-stage synchronizers
# and FIFO words qualified by them. Bounding every path to the clk_smp period
# keeps the skew between pointer bits below one write period and lets a word
# settle before its synchronized pointer is seen.
set_max_delay 12.207 -ignore_clock_latency -from [get_clocks clk_smp]  -to [get_clocks clk_host]
set_max_delay 12.207 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp]  -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_smp]

# clk_ring and clk_smp exchange request and acknowledge toggles through
# two-stage synchronizers, with address, data and result held stable until
# the toggle is seen. The clk_smp period bounds both directions, which is
# shorter than the two destination cycles that the synchronizer takes.
set_max_delay 12.207 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_max_delay 12.207 -ignore_clock_latency -from [get_clocks clk_smp]  -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp]  -to [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only and take a 10 % derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
