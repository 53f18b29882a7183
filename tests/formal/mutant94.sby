# ============================================================================
# mutant94.sby    Mutant 94 of the sign-off run against the design
# ============================================================================
#
# gold is the range unit and tracker of rtl/ behind the clock mux, reset
# synchronizer and tracker gate of u_clocks (m94_unit.sv), gate the same with
# mutant 94, the lost reset of range_done, which tests/formal/edit_rtl.py
# writes. The track SRAMs and the alpha-beta filter are cut out, so their
# outputs are free inputs, the same for both copies. The clocks and rst_smp_n
# are free signals that may change in any step (multiclock), so a reset can
# be asserted at any time and for any length, and clk_smp can stop. Both
# copies start from all zeros with both clocks low, and take the same free
# inputs.
#
# Tasks:
#   proof     functional mode. Every output, pin of a cut instance and
#             register of the two must agree, but for range_done, which must
#             agree once the synchronizer has taken a clk_smp edge after the
#             reset (done_settled).
#   testmode  the same comparison with test_mode held high, so the
#             synchronizer is bypassed and clk_scan can stand during a
#             reset. This must fail. range_done first rises after 21 tracker
#             edges, beyond the reach of a base case, so this task is a
#             bounded check on Yices, which reaches that depth in minutes. A
#             false pass there fails the target.
#
# Run from the repository's root with M94_SRC set to the folder that holds
# range_unit_m94.sv (tests/formal/formal.mk does it).

[tasks]
proof
testmode

[options]
proof: mode prove
testmode: mode bmc
multiclock on
proof: depth 8
testmode: depth 48
timeout 1800

[engines]
proof: smtbmc z3
testmode: smtbmc yices

[script]
read_verilog -sv -lib sram_1k.sv alpha_beta.sv
read_verilog -formal clocks_low.v
proof: read_slang --top m94_unit kit_cells.sv clock_mux.sv clock_gate.sv reset_sync.sv range_unit.sv tracker.sv parity_check.sv m94_unit.sv
testmode: read_slang --top m94_unit -G TEST_MODE=1 kit_cells.sv clock_mux.sv clock_gate.sv reset_sync.sv range_unit.sv tracker.sv parity_check.sv m94_unit.sv
hierarchy -top m94_unit
proc
flatten
memory
rename m94_unit gold
design -stash gold

read_verilog -sv -lib sram_1k.sv alpha_beta.sv
read_verilog -formal clocks_low.v
proof: read_slang --top m94_unit kit_cells.sv clock_mux.sv clock_gate.sv reset_sync.sv range_unit_m94.sv tracker.sv parity_check.sv m94_unit.sv
testmode: read_slang --top m94_unit -G TEST_MODE=1 kit_cells.sv clock_mux.sv clock_gate.sv reset_sync.sv range_unit_m94.sv tracker.sv parity_check.sv m94_unit.sv
hierarchy -top m94_unit
proc
flatten
memory
rename m94_unit gate
design -copy-from gold -as gold gold

# The SRAM instances and the alpha-beta filter become ports: their outputs
# in, every input pin out. The filter is the same in both copies, so it
# answers alike while its pins agree, and cutting it keeps the solver away
# from its multipliers. Every register but range_done becomes an output as
# well, so that the miter compares the whole state.
expose -evert gold/t:sram_1k gate/t:sram_1k gold/t:alpha_beta gate/t:alpha_beta
expose -dff gold/w:* gold/w:u_range.range_done %d gate/w:* gate/w:u_range.range_done %d
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init

[files]
tests/formal/kit_cells.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sram_1k.sv
rtl/range_unit.sv
rtl/tracker.sv
rtl/alpha_beta.sv
rtl/parity_check.sv
tests/formal/clocks_low.v
tests/formal/m94_unit.sv
$M94_SRC/range_unit_m94.sv
