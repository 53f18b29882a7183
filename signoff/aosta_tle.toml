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

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement; functional mode holds test_mode and scan_en low"
