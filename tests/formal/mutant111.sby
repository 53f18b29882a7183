# ============================================================================
# mutant111.sby    Mutant 111 of the sign-off run against the design
# ============================================================================
#
# gold is the beam of rtl/ with the phase and calibration units that answer
# it (m111_unit.sv), gate the same with mutant 111, which loads phase_busy
# with 0 in every cycle without doppler_result. tests/formal/edit_rtl.py
# writes that copy. Both copies take the same free inputs, the read data of
# the steering and calibration tables included, because each SRAM instance
# is cut out and its pins become ports. Both start from all zeros, which is
# the reset state of every register that has a reset, and rst_n is free.
#
# Tasks:
#   proof    every output, SRAM input pin and register of the two, but
#            phase_busy, must agree in every cycle, and the invariants of
#            m111_unit.sv must hold in both copies.
#   overlap  both copies also raise beam_pending with every correlator
#            result, so that a beam phase is requested while another phase
#            runs. Only the outputs are compared. This must fail.
#
# Run from the repository's root with M111_SRC set to the folder that holds
# beam_m111.sv, beam_overlap.sv and beam_m111_overlap.sv
# (tests/formal/formal.mk does it).

[tasks]
proof
overlap

[options]
mode prove
proof: depth 16
overlap: depth 16
timeout 3600

[engines]
smtbmc z3

[script]
read_verilog -sv -lib sram_2k.sv
proof: read_slang --top m111_unit parity_check.sv mac_lane.sv power_square.sv peak_search.sv beam.sv phase.sv calibration.sv m111_unit.sv
overlap: read_slang --top m111_unit parity_check.sv mac_lane.sv power_square.sv peak_search.sv beam_overlap.sv phase.sv calibration.sv m111_unit.sv
hierarchy -top m111_unit
proc
flatten
memory
rename m111_unit gold
design -stash gold

read_verilog -sv -lib sram_2k.sv
proof: read_slang --top m111_unit parity_check.sv mac_lane.sv power_square.sv peak_search.sv beam_m111.sv phase.sv calibration.sv m111_unit.sv
overlap: read_slang --top m111_unit parity_check.sv mac_lane.sv power_square.sv peak_search.sv beam_m111_overlap.sv phase.sv calibration.sv m111_unit.sv
hierarchy -top m111_unit
proc
flatten
memory
rename m111_unit gate
design -copy-from gold -as gold gold

# The SRAM instances become ports: read data in, every other pin out. Every
# register but phase_busy becomes an output as well, so the miter compares
# the whole state. The variant keeps the assumption on the correlator's
# bursts, drops the invariants, and compares the outputs alone.
expose -evert gold/t:sram_2k gate/t:sram_2k

# The product registers of the lanes and of the power square take a free
# value, the same in both copies, in place of the product. Their operands
# are registers that the miter compares, so this only widens what the
# products can be, and it keeps the solver away from the multipliers.
expose -input gold/w:u_beam.g_lane*.u_lane.??_low gold/w:u_beam.g_lane*.u_lane.??_high gold/w:u_beam.u_power.hh_? gold/w:u_beam.u_power.hl_? gold/w:u_beam.u_power.ll_?
expose -input gate/w:u_beam.g_lane*.u_lane.??_low gate/w:u_beam.g_lane*.u_lane.??_high gate/w:u_beam.u_power.hh_? gate/w:u_beam.u_power.hl_? gate/w:u_beam.u_power.ll_?
proof: expose -dff gold/w:* gold/w:u_beam.phase_busy %d gate/w:* gate/w:u_beam.phase_busy %d
overlap: chformal -assert -remove gold gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init

[files]
rtl/sram_2k.sv
rtl/parity_check.sv
rtl/mac_lane.sv
rtl/power_square.sv
rtl/peak_search.sv
rtl/phase.sv
rtl/calibration.sv
tests/formal/m111_unit.sv
$M111_SRC/beam_m111.sv
proof: rtl/beam.sv
overlap: $M111_SRC/beam_overlap.sv
overlap: $M111_SRC/beam_m111_overlap.sv
