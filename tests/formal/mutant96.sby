# ============================================================================
# mutant96.sby    Mutant 96 of the sign-off run against the design
# ============================================================================
#
# gold is the intake of rtl/ behind the clock mux, reset synchronizer and
# sample gate of u_clocks (m96_unit.sv), gate the same with mutant 96, the
# lost reset of s1_emit, which tests/formal/edit_rtl.py writes. The clocks
# and rst_smp_n are free signals that may change in any step (multiclock),
# so a reset can be asserted at any time and for any length, and clk_smp
# can stop. Both copies start from all zeros and take the same free inputs.
#
# Tasks:
#   proof     functional mode. Every output and every register of the two
#             must agree, but for s1_emit, which must agree once the
#             synchronizer has taken a clk_smp edge after the reset
#             (emit_settled).
#   testmode  test_mode is held high, so the synchronizer is bypassed and
#             clk_scan can stand during a reset. Only the intake's ports
#             are compared. This must fail.
#
# Run from the repository's root with M96_SRC set to the folder that holds
# intake_m96.sv (tests/formal/formal.mk does it).

[tasks]
proof
testmode

[options]
mode prove
multiclock on
proof: depth 6
testmode: depth 16
timeout 1800

[engines]
smtbmc z3

[script]
proof: read_slang --top m96_unit kit_cells.sv clock_mux.sv clock_gate.sv reset_sync.sv intake.sv m96_unit.sv
testmode: read_slang --top m96_unit -G TEST_MODE=1 kit_cells.sv clock_mux.sv clock_gate.sv reset_sync.sv intake.sv m96_unit.sv
hierarchy -top m96_unit
proc
flatten
memory
rename m96_unit gold
design -stash gold

proof: read_slang --top m96_unit kit_cells.sv clock_mux.sv clock_gate.sv reset_sync.sv intake_m96.sv m96_unit.sv
testmode: read_slang --top m96_unit -G TEST_MODE=1 kit_cells.sv clock_mux.sv clock_gate.sv reset_sync.sv intake_m96.sv m96_unit.sv
hierarchy -top m96_unit
proc
flatten
memory
rename m96_unit gate
design -copy-from gold -as gold gold

# Every register but s1_emit becomes an output, so that the miter compares
# the whole state. The variant compares the intake's ports alone.
proof: expose -dff gold/w:* gold/w:u_intake.s1_emit %d gate/w:* gate/w:u_intake.s1_emit %d
testmode: delete -port gold/w:emit_settled gate/w:emit_settled
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init

[files]
tests/formal/kit_cells.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/intake.sv
tests/formal/m96_unit.sv
$M96_SRC/intake_m96.sv
