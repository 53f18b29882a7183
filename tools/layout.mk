# ============================================================================
# layout.mk    Place-and-route tool commands for the layout stages
# ============================================================================

PNR := laypnr
PNR_VERSION = $(shell $(PNR) --version 2>/dev/null)
PNR_RULES   := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
PNR_INPUTS  := tools/layout.mk tools/layout_stage.tcl tools/layout_rc.tcl $(PNR_RULES)

# Every session takes its wire estimates from the kit's extraction rules
pnr_env = LAYOUT_VIEWS_HOOK=tools/layout_rc.tcl LAYOUT_RC_RULES='$(PNR_RULES)' \
	ECO_HOLD_OPTIONS='$(PNR_ECO_HOLD)'

# The repair stage pads only the hold ends under its margin. By default
# repair_timing -hold also pads ends that meet it, which cost the sample
# port inputs up to 2 ns of setup slack at ss.
PNR_ECO_HOLD := -hold_missed_only

# The SRAM Liberty views carry an attribute that the tool passes by
# (STA-9790). Any other setting that a stage drops or guesses stops it.
PNR_ALLOW := STA-9790

# ----------------------------------------------------------------------------
# Checks that end each stage
# ----------------------------------------------------------------------------
# Before the clock tree the unbuffered clock nets read as slow, so pulse
# width and skew limits are left to the later stages.
PNR_CHECKS_floorplan    :=
PNR_CHECKS_pdn          := power_grid
PNR_CHECKS_scan_swap    := power_grid
PNR_CHECKS_global_place := clocked timed
PNR_CHECKS_spares       :=
PNR_CHECKS_detail_place := placement power_grid clocked timed
PNR_CHECKS_eco          := placement power_grid routed route_violations antennas
PNR_CHECKS_change       := placement power_grid routed route_violations antennas

# The repair stage reads the SRAM views at both corners and times two modes
# (STA-1140, STA-1556). A diode that it joins to an extracted clock net
# leaves that net estimated until the round's own extraction (STA-3192).
PNR_ALLOW_eco           := STA-1140,STA-1556,STA-3192,DRT-9890

# The change stage reads the same views and modes as the repair stage
PNR_ALLOW_change        := STA-1140,STA-1556,STA-3192,DRT-9890

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# $(call place_and_route,STAGE) runs flow/STAGE.tcl in a session of its own
place_and_route = $(layout_env) $(pnr_env) LAYOUT_STAGE=$(1) LAYOUT_CHECKS='$(PNR_CHECKS_$(1))' \
	$(PNR) --run-record $(LAYOUT_DIR)/$(1).json --no-guess --allow $(PNR_ALLOW) \
	-exit tools/layout_stage.tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }

# Reports run with no checks and go on past inputs without a delay
place_and_route_report = $(layout_env) $(pnr_env) LAYOUT_STAGE=$(1) LAYOUT_CHECKS='' \
	$(PNR) --run-record $(LAYOUT_DIR)/$(1).json \
	-exit tools/layout_stage.tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
