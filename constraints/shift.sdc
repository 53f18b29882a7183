# ============================================================================
# shift.sdc    Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

set_clock_uncertainty -setup 1.2  [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: the clock muxes pass clk_scan to every domain, the reset
# synchronizers are bypassed and every register loads its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while it shifts.
set_case_analysis 1 [get_ports {rst_smp_n rst_host_n rst_ring_n}]

# The tester holds the functional inputs low while it shifts, since no
# register loads a functional input with scan_en high.
set_case_analysis 0 [get_ports -filter "direction == input" {smp_* dec_* rpt_* ring_*}]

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
# Test port, clk_scan, south
# ----------------------------------------------------------------------------

# 40 % of 40.0 ns
set_input_delay  -clock clk_scan -max 16.0 [get_ports scan_in*]
set_input_delay  -clock clk_scan -min 0.0  [get_ports scan_in*]
set_output_delay -clock clk_scan -max 16.0 [get_ports scan_out*]
set_output_delay -clock clk_scan -min 0.0  [get_ports scan_out*]

# The tester does not strobe the functional outputs while it shifts, so
# they are only bounded, to the budget of the test port.
set_max_delay 16.0 -to [get_ports -filter "direction == output" {smp_* dec_* rpt_* ring_*}]

# ----------------------------------------------------------------------------
# Functional data pins
# ----------------------------------------------------------------------------

# With scan_en high every register loads its scan input, so hold at the
# functional data and enable pins is not checked. clk_scan reaches the three
# domains through trees that are not balanced against each other, and paths
# between domains would otherwise take hold repair for data never loaded.
# The cut rests on two checks of the project: every scan register's scan
# enable is driven from scan_en through buffers alone (placed-design check),
# and the scan shift simulation of the final netlist returns each chain's
# pattern unchanged, which a functional input reaching a register would spoil.
set_false_path -hold -to [get_pins -of_objects [all_registers -cells] -filter "name == D || name == DE"]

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
