# ============================================================================
# metal.mk    Metal-only change on the release's routed database
# ============================================================================

.PHONY: metal metal-gds FORCE
.DELETE_ON_ERROR:

FORCE:

# The release database is this tree's own final layout, so the change
# starts from what make rebuilds. Its stages keep their files apart.
METAL_EDITS     ?= eco/lost_flag_layout.tcl
METAL_BASE_DB    = $(FINAL_DIR)/$(TOP).odb
METAL_BASE_DEF   = $(FINAL_DIR)/$(TOP).def
METAL_BASE_CHAINS = $(LEVEL_DIR)/layout/scan_chains.rpt
METAL_LEVEL      = $(BUILD)/eco/$(TOP)
METAL_DIR        = $(METAL_LEVEL)/layout
METAL_FINAL      = $(METAL_LEVEL)/final

# Stamps and sessions of the change take its own folder
$(METAL_DIR)/%: private LAYOUT_DIR = $(METAL_DIR)

# ----------------------------------------------------------------------------
# Spare connections
# ----------------------------------------------------------------------------
METAL_EDIT_INPUTS = $(METAL_BASE_DB) $(METAL_BASE_CHAINS) $(METAL_EDITS) flow/metal_edit.tcl \
	flow/settings.tcl

$(METAL_DIR)/metal_edit.sha: FORCE $(LEVEL_DIR)/layout/9_eco.odb
	@mkdir -p $(@D)
	$(call layout_stamp,metal_edit,$(METAL_EDIT_INPUTS))

$(METAL_DIR)/metal_edit.def: $(METAL_DIR)/metal_edit.sha
	ECO_BASE_DB='$(METAL_BASE_DB)' ECO_BASE_CHAINS='$(METAL_BASE_CHAINS)' \
	    ECO_EDITS='$(METAL_EDITS)' $(call place_and_route_report,metal_edit)
	@grep '^eco:' $(METAL_DIR)/metal_edit.log

# ----------------------------------------------------------------------------
# Routing of the changed nets, spliced into the edited layout
# ----------------------------------------------------------------------------
$(METAL_DIR)/metal_route.sha: FORCE $(METAL_DIR)/metal_edit.def
	$(call layout_stamp,metal_route,$(METAL_DIR)/metal_edit.def flow/metal_route.tcl flow/settings.tcl \
	    flow/npc_guards.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))

$(METAL_DIR)/metal_route.def: $(METAL_DIR)/metal_route.sha
	$(call place_and_route_report,metal_route)
	@grep '^eco:' $(METAL_DIR)/metal_route.log

$(METAL_DIR)/metal_spliced.def: $(METAL_DIR)/metal_route.def flow/metal_splice.py
	$(PYTHON) flow/metal_splice.py $(METAL_DIR)/metal_edit.def $(METAL_DIR)/metal_route.def \
	    $(METAL_DIR)/metal_nets.txt --out $@

# ----------------------------------------------------------------------------
# Timing, checks and final views
# ----------------------------------------------------------------------------
METAL_FINAL_INPUTS = $(METAL_DIR)/metal_spliced.def flow/metal_final.tcl $(ROUTE_COMMON) $(CELL_LIB_FAST) \
	flow/checks.tcl flow/npc_guards.tcl $(SHIFT_SDC) $(MACRO_ANTENNA_LEFS)

$(METAL_DIR)/metal_final.sha: FORCE $(METAL_DIR)/metal_spliced.def $(MACRO_LIBS) $(MACRO_ANTENNA_LEFS)
	$(call layout_stamp,metal_final,$(METAL_FINAL_INPUTS))

# The final session reads the views and modes of the repair stage, under its
# checks
PNR_CHECKS_metal_final = $(PNR_CHECKS_eco)

$(METAL_DIR)/10_metal.odb: private PNR_ALLOW := $(PNR_ALLOW),$(PNR_ALLOW_eco)
$(METAL_DIR)/10_metal.odb: private MACRO_LEFS = $(MACRO_ANTENNA_LEFS)
$(METAL_DIR)/10_metal.odb: $(METAL_DIR)/metal_final.sha
	@mkdir -p $(METAL_FINAL)
	FINAL_DIR='$(METAL_FINAL)' FAST_LIB_FILES='$(CELL_LIB_FAST) $(MACRO_LIBS)' \
	    $(call place_and_route,metal_final)
	@grep '^eco:' $(METAL_DIR)/metal_final.log

metal: $(METAL_DIR)/10_metal.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(METAL_FINAL)/gds.sha: FORCE $(METAL_DIR)/10_metal.odb
	@$(PYTHON) flow/stamp.py $@ --text "$$($(KLAYOUT) -v)" $(METAL_FINAL)/$(TOP).def flow/gds.py $(GDS_LEFS) \
	    $(CELL_GDS) $(MACRO_GDS) $(KLAYOUT_TECH)/sky130A.map

$(METAL_FINAL)/$(TOP).gds: $(METAL_FINAL)/gds.sha
	$(KLAYOUT_RUN) flow/gds.py -rd routed_def=$(METAL_FINAL)/$(TOP).def -rd lefs='$(GDS_LEFS)' \
	    -rd cell_gds='$(CELL_GDS) $(MACRO_GDS)' -rd block_names='$(MACROS)' \
	    -rd layer_map=$(KLAYOUT_TECH)/sky130A.map -rd out=$@ \
	    > $(METAL_FINAL)/gds.log 2>&1 || { tail -20 $(METAL_FINAL)/gds.log; exit 1; }
	@tail -1 $(METAL_FINAL)/gds.log

$(METAL_FINAL)/picture.sha: FORCE $(METAL_FINAL)/$(TOP).gds
	@$(PYTHON) flow/stamp.py $@ --text "$$($(KLAYOUT) -v)" $(METAL_FINAL)/$(TOP).gds flow/gds_picture.py \
	    $(KLAYOUT_TECH)/sky130A.lyp $(SPARE_PLAN)

$(METAL_FINAL)/$(TOP).png: $(METAL_FINAL)/picture.sha
	$(KLAYOUT_RUN) flow/gds_picture.py -rd gds=$(METAL_FINAL)/$(TOP).gds -rd lyp=$(KLAYOUT_TECH)/sky130A.lyp -rd png=$@ \
	    -rd spares=$(SPARE_PLAN) > $(METAL_FINAL)/picture.log 2>&1 || { tail -20 $(METAL_FINAL)/picture.log; exit 1; }

metal-gds: $(METAL_FINAL)/$(TOP).gds $(METAL_FINAL)/$(TOP).png

# ----------------------------------------------------------------------------
# Hand-off views of the changed layout
# ----------------------------------------------------------------------------
CHANGE_VIEWS = VIEWS_SOURCE_DIR=$(METAL_FINAL) VIEWS_DIR=$(METAL_LEVEL)/views HANDOFF_DIR=$(METAL_LEVEL)/handoff

.PHONY: change-views change-views-check
change-views: metal-gds
	@$(MAKE) --no-print-directory views-from $(CHANGE_VIEWS)

change-views-check:
	@status=0; \
	$(MAKE) --no-print-directory views-check $(CHANGE_VIEWS) || status=1; \
	$(MAKE) --no-print-directory views-compare $(CHANGE_VIEWS) || status=1; \
	$(MAKE) --no-print-directory views-check-faults $(CHANGE_VIEWS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Record of the nets and layers that the change touched
# ----------------------------------------------------------------------------
.PHONY: metal-compare
metal-compare: $(METAL_DIR)/10_metal.odb
	@set -o pipefail; $(PYTHON) flow/metal_compare.py $(METAL_BASE_DEF) $(METAL_FINAL)/$(TOP).def $(METAL_DIR)/metal_nets.txt \
	    | tee $(METAL_FINAL)/metal_compare.rpt
