# ============================================================================
# eco.mk    Repair stage on the routed database
# ============================================================================

.PHONY: eco FORCE
.DELETE_ON_ERROR:

FORCE:

ECO_INPUTS = $(LAYOUT_DIR)/8_route.odb $(ROUTE_COMMON) $(CELL_LIB_FAST) flow/eco.tcl flow/npc_guards.tcl \
	flow/clock_balance.tcl flow/cts_trunk.tcl $(SHIFT_SDC)

# ----------------------------------------------------------------------------
# Repair on extracted wires, route again, final views
# ----------------------------------------------------------------------------
# The stage starts from the routed database and rewrites the final
# database, DEF and netlist, so it runs after the finish stage.
$(LAYOUT_DIR)/eco.sha: FORCE $(LAYOUT_DIR)/8_route.odb | $(FINAL_DIR)/$(TOP).def
	$(call layout_stamp,eco,$(ECO_INPUTS))

$(LAYOUT_DIR)/9_eco.odb: private PNR_ALLOW := $(PNR_ALLOW),$(PNR_ALLOW_eco)
$(LAYOUT_DIR)/9_eco.odb: $(LAYOUT_DIR)/eco.sha
	FINAL_DIR='$(FINAL_DIR)' FAST_LIB_FILES='$(CELL_LIB_FAST) $(MACRO_LIBS)' $(call place_and_route,eco)

eco: $(LAYOUT_DIR)/9_eco.odb
