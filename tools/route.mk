# ============================================================================
# route.mk    Place-and-route checks of the routing stages
# ============================================================================

ROUTE_TOOL_INPUTS := tools/route.mk

# ----------------------------------------------------------------------------
# Checks that end each stage
# ----------------------------------------------------------------------------
# Antennas on clock nets are left to detailed routing, so only the drawn
# wires are held to that rule.
PNR_CHECKS_route_global := placement power_grid clocked timed
PNR_CHECKS_route_detail := placement power_grid routed route_violations antennas
PNR_CHECKS_finish       := placement power_grid routed route_violations antennas

# ----------------------------------------------------------------------------
# Messages let pass
# ----------------------------------------------------------------------------
# The router names the current and density rules of the technology LEF that
# no step of its own holds (DRT-9890). Current density is left to the power
# grid analysis, and metal density to the kit's rule decks.
$(LAYOUT_DIR)/8_route.odb $(FINAL_DIR)/$(TOP).def: private PNR_ALLOW := $(PNR_ALLOW),DRT-9890
