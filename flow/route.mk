# ============================================================================
# route.mk    Routing, final database and GDS stages
# ============================================================================

.PHONY: route_global route final gds FORCE
.DELETE_ON_ERROR:

FORCE:

FINAL_DIR = $(LEVEL_DIR)/final

include tools/route.mk

ROUTE_COMMON = $(LAYOUT_COMMON) $(LAYOUT_SDC) $(CELL_LIB_SLOW) $(MACRO_LIBS) $(ROUTE_TOOL_INPUTS)

# ----------------------------------------------------------------------------
# SRAM views with antenna values
# ----------------------------------------------------------------------------
# The kit's SRAM views state no gate area. Sign-off reads these copies, which
# give every input the area that global routing assumes.
SRAM_GATE_AREA    := $(shell sed -n 's/^set sram_gate_area *//p' flow/settings.tcl)
MACRO_ANTENNA_LEFS = $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro).lef)

$(MACRO_LIB_DIR)/%.lef: $(KIT_DIR)/sky130_sram_macros/lef/%.lef flow/settings.tcl
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA $(SRAM_GATE_AREA) ;' $< > $@

# ----------------------------------------------------------------------------
# Global route and antennas
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/route_global.sha: FORCE $(LAYOUT_DIR)/6_cts.odb $(MACRO_LIBS)
	$(call layout_stamp,route_global,$(LAYOUT_DIR)/6_cts.odb $(ROUTE_COMMON) flow/route_global.tcl)

$(LAYOUT_DIR)/7_global_route.odb: $(LAYOUT_DIR)/route_global.sha
	rm -f $(LAYOUT_DIR)/congestion.rpt
	$(call place_and_route,route_global)

route_global: $(LAYOUT_DIR)/7_global_route.odb

# ----------------------------------------------------------------------------
# Decap cells and detailed route
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/route_detail.sha: FORCE $(LAYOUT_DIR)/7_global_route.odb
	$(call layout_stamp,route_detail,$(LAYOUT_DIR)/7_global_route.odb $(ROUTE_COMMON) flow/route_detail.tcl flow/npc_guards.tcl)

$(LAYOUT_DIR)/8_route.odb: $(LAYOUT_DIR)/route_detail.sha
	$(call place_and_route,route_detail)

route: $(LAYOUT_DIR)/8_route.odb

# ----------------------------------------------------------------------------
# Final database, DEF, netlist and reports
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/finish.sha: FORCE $(LAYOUT_DIR)/8_route.odb
	$(call layout_stamp,finish,$(LAYOUT_DIR)/8_route.odb $(ROUTE_COMMON) flow/finish.tcl)

# A change takes the final views from the change stage on the base
# release's routed database
ifeq ($(LAYOUT_FROM),change)
$(FINAL_DIR)/$(TOP).def: $(LAYOUT_DIR)/10_change.odb
else
$(FINAL_DIR)/$(TOP).def: $(LAYOUT_DIR)/finish.sha
	@mkdir -p $(FINAL_DIR)
	FINAL_DIR='$(FINAL_DIR)' $(call place_and_route,finish)
endif

$(LAYOUT_DIR)/route_report.sha: FORCE $(FINAL_DIR)/$(TOP).def
	$(call layout_stamp,route_report,$(FINAL_DIR)/$(TOP).odb $(ROUTE_COMMON) flow/route_report.tcl)

$(FINAL_DIR)/route.rpt: $(LAYOUT_DIR)/route_report.sha
	FINAL_DIR='$(FINAL_DIR)' $(call place_and_route_report,route_report)

final: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/route.rpt $(MACRO_ANTENNA_LEFS)

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
KLAYOUT        := klayout
KLAYOUT_RUN     = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r
KLAYOUT_TECH    = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech
CELL_GDS        = $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS       = $(foreach macro,$(MACROS),$(KIT_DIR)/sky130_sram_macros/gds/$(macro).gds)
GDS_LEFS        = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

GDS_INPUTS = $(FINAL_DIR)/$(TOP).def flow/gds.py $(GDS_LEFS) $(CELL_GDS) $(MACRO_GDS) $(KLAYOUT_TECH)/sky130A.map

$(FINAL_DIR)/gds.sha: FORCE $(FINAL_DIR)/$(TOP).def
	@$(PYTHON) flow/stamp.py $@ --text "$$($(KLAYOUT) -v)" $(GDS_INPUTS)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/gds.sha
	$(KLAYOUT_RUN) flow/gds.py -rd routed_def=$(FINAL_DIR)/$(TOP).def -rd lefs='$(GDS_LEFS)' \
		-rd cell_gds='$(CELL_GDS) $(MACRO_GDS)' -rd block_names='$(MACROS)' \
		-rd layer_map=$(KLAYOUT_TECH)/sky130A.map -rd out=$@ \
		> $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

SPARE_PLAN ?= $(LAYOUT_DIR)/spare_plan.tsv

$(FINAL_DIR)/picture.sha: FORCE $(FINAL_DIR)/$(TOP).gds
	@$(PYTHON) flow/stamp.py $@ --text "$$($(KLAYOUT) -v)" $(FINAL_DIR)/$(TOP).gds flow/gds_picture.py \
		$(KLAYOUT_TECH)/sky130A.lyp $(SPARE_PLAN)

$(FINAL_DIR)/$(TOP).png: $(FINAL_DIR)/picture.sha
	$(KLAYOUT_RUN) flow/gds_picture.py -rd gds=$(FINAL_DIR)/$(TOP).gds -rd lyp=$(KLAYOUT_TECH)/sky130A.lyp -rd png=$@ \
		-rd spares=$(SPARE_PLAN) \
		> $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

gds: final $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).png
