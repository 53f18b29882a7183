# ============================================================================
# aosta_tle.toml    Sign-off configuration of the aosta_tle level
# ============================================================================

include = "signoff/aosta_tle.limits.toml"
design  = "design.json"

[files]
synth = "build/aosta_tle/synth/aosta_tle.v"
def   = "build/aosta_tle/final/aosta_tle.def"
gds   = "build/aosta_tle/final/aosta_tle.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/aosta_tle/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/aosta_tle/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement; functional mode holds test_mode and scan_en low"

# ----------------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------------
# The layout is built from synthesis inside the fixed outline of release
# 1.2, whose layout is rebuilt from its own commit under build/base.

[frozen]
start  = "build/base/tree/build/aosta_tle/final/aosta_tle.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the die, core, ports and pin shapes are fixed at release 1.2's, which a parent floorplan is built on; the cells and wires are laid out again from synthesis with the spare cell groups, so placement, netlist and clock tree are not kept"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["u_clocks.u_gate_sample.u_latch", "u_clocks.u_gate_correlator.u_latch", "u_clocks.u_gate_beam.u_latch", "u_clocks.u_gate_tracker.u_latch"]
reason = "each regional clock gate holds its enable in a latch that is open while clk_smp is low, ahead of the NAND that passes the clock; sign-off times the NAND's clock gating check"

[[allow]]
what   = "latch"
names  = ["u_buffer.u_bank0.u_gate0.u_latch", "u_buffer.u_bank0.u_gate1.u_latch",
          "u_buffer.u_bank1.u_gate0.u_latch", "u_buffer.u_bank1.u_gate1.u_latch",
          "u_buffer.u_bank2.u_gate0.u_latch", "u_buffer.u_bank2.u_gate1.u_latch",
          "u_buffer.u_bank3.u_gate0.u_latch", "u_buffer.u_bank3.u_gate1.u_latch",
          "u_calibration.u_table.u_gate0.u_latch", "u_calibration.u_table.u_gate1.u_latch",
          "u_beam.u_steering.u_gate0.u_latch", "u_beam.u_steering.u_gate1.u_latch",
          "u_tracker.g_bank[0].u_sram.u_gate0.u_latch", "u_tracker.g_bank[0].u_sram.u_gate1.u_latch",
          "u_tracker.g_bank[1].u_sram.u_gate0.u_latch", "u_tracker.g_bank[1].u_sram.u_gate1.u_latch",
          "u_tracker.g_bank[2].u_sram.u_gate0.u_latch", "u_tracker.g_bank[2].u_sram.u_gate1.u_latch",
          "u_tracker.g_bank[3].u_sram.u_gate0.u_latch", "u_tracker.g_bank[3].u_sram.u_gate1.u_latch"]
reason = "each SRAM port's clock gate holds the port's chip select in a latch that is open while its region's clock is low, ahead of the NAND that passes the clock to the SRAM clock pin; sign-off times the NAND's clock gating check"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[[timing.offset]]
name   = ["u_clocks.u_gate_sample.u_latch"]
reason = "the sample gate's enable latch takes the reply-window input in the same cycle and is clocked at the clk_smp root, ahead of the trunk, so that it closes before the gated clock rises; its input is timed against that early clock and its output by the NAND's clock gating check"

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views limit the slew at their address and mask pins to 0.04 ns, where their tables end and which no cell drives; sign-off holds them to the design limit of 1.5 ns, while the flow holds every SRAM input to the views' default_max_transition of 0.5 ns and the project's own check measures them against it"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_smp_n"]
to     = ["u_clocks.u_reset_smp.stage1", "u_clocks.u_reset_smp.stage2", "u_clocks.u_reset_smp_ring.stage1", "u_clocks.u_reset_smp_ring.stage2"]
modes  = ["func"]
reason = "rst_smp_n clears clk_smp and the handshake toggles in clk_ring through reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_host_n"]
to     = ["u_clocks.u_reset_host.stage1", "u_clocks.u_reset_host.stage2", "u_clocks.u_reset_host_smp.stage1", "u_clocks.u_reset_host_smp.stage2"]
modes  = ["func"]
reason = "rst_host_n clears clk_host and the report FIFO write side in clk_smp through reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_clocks.u_reset_ring.stage1", "u_clocks.u_reset_ring.stage2"]
modes  = ["func"]
reason = "rst_ring_n clears the ring node through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_smp_n"]
to     = ["u_clocks.u_sync_flush.stage1"]
modes  = ["func"]
reason = "the report FIFO read side sees clk_smp in reset through a plain two-stage synchronizer, so that its flush is synchronous to clk_host"

[[crossing]]
scheme = "synchroniser"
from   = ["u_report.read_gray", "u_report.write_gray", "u_ring.ack_toggle", "u_ring.request_toggle"]
reason = "Gray-coded FIFO pointers and the ring handshake toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_report.first_word", "u_report.second_word"]
reason = "FIFO words are written before the write pointer that covers them advances, and are read only once the synchronized pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_addr", "u_ring.held_data", "u_ring.held_write"]
reason = "the request address, data and command are held stable from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.result_data", "u_ring.result_refused"]
reason = "the result is held stable in clk_smp from the acknowledge toggle until the next request"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The power plan of the integration notes (section Power) gates each SRAM
# port's clock, which brings the workload's power at tt under this goal

[[goal]]
figure = "power_mw"
max    = 80.0

# The workload run ends with slow replies for the latency figure, which hold
# the engine idle for most of their windows, so power is taken over its
# sustained traffic alone, up to the time that the run prints
[power]
workload = "test=workload"
to_ns    = "sustained_end_ns"
