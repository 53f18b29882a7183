# ============================================================================
# mutant98.sby    Mutant 98 of the sign-off run against the design
# ============================================================================
#
# gold is the tracker of rtl/ with its range unit, gate the tracker with
# mutant 98 with the same range unit. The sign-off run describes mutant 98 as
# the case match of 'DECIDE: begin' stuck at 0 in the logic of range_waiting,
# which drops the clear of range_waiting in DECIDE; tests/formal/edit_rtl.py
# writes that copy. Both copies take the same free inputs, the track SRAMs'
# read data included: each SRAM instance is cut out and its pins become ports.
# Both start from all zeros, which is the reset state of every register that
# has a reset, and rst_n is free. The miter asserts that every output, SRAM
# input pin and register of the two agrees in every cycle, and each copy
# asserts that range_waiting is 0 (m98_pair.sv).
#
# Tasks: proof, the design; early, the same proof with a range unit that
# answers in the cycle after its start, which must fail.
#
# Run from the repository's root with M98_SRC set to the folder that holds
# tracker_m98.sv and range_unit_early.sv (tests/formal/formal.mk does it).

[tasks]
proof
early

[options]
mode prove
depth 30
timeout 1800

[engines]
smtbmc z3

[script]
read_verilog -sv -lib sram_1k.sv
proof: read_slang --top m98_pair tracker.sv range_unit.sv alpha_beta.sv parity_check.sv m98_pair.sv
early: read_slang --top m98_pair tracker.sv range_unit_early.sv alpha_beta.sv parity_check.sv m98_pair.sv
hierarchy -top m98_pair
proc
flatten
memory
rename m98_pair gold
design -stash gold

read_verilog -sv -lib sram_1k.sv
proof: read_slang --top m98_pair tracker_m98.sv range_unit.sv alpha_beta.sv parity_check.sv m98_pair.sv
early: read_slang --top m98_pair tracker_m98.sv range_unit_early.sv alpha_beta.sv parity_check.sv m98_pair.sv
hierarchy -top m98_pair
proc
flatten
memory
rename m98_pair gate
design -copy-from gold -as gold gold

# The SRAM instances become ports: read data in, every other pin out. Every
# register becomes an output as well, so the miter compares the whole state.
expose -evert gold/t:sram_1k gate/t:sram_1k
expose -dff gold gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init

[files]
rtl/sram_1k.sv
rtl/tracker.sv
rtl/alpha_beta.sv
rtl/parity_check.sv
tests/formal/m98_pair.sv
$M98_SRC/tracker_m98.sv
proof: rtl/range_unit.sv
early: $M98_SRC/range_unit_early.sv
