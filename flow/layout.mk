# ============================================================================
# layout.mk    Floorplan, power grid, scan and placement stages
# ============================================================================

.PHONY: floorplan pdn scan_swap global_place spares place placed_report picture check_placed layout FORCE
.DELETE_ON_ERROR:

FORCE:

include tools/layout.mk

LAYOUT_DIR      = $(LEVEL_DIR)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= $(FUNC_SDC)
LAYOUT_THREADS  = $(shell echo $$(( $(THREADS) < 8 ? $(THREADS) : 8 )))

# Environment of every layout session
layout_env = \
	FLOW_DIR=flow \
	LAYOUT_DIR='$(LAYOUT_DIR)' \
	LAYOUT_THREADS='$(LAYOUT_THREADS)' \
	DESIGN='$(TOP)' \
	NETLIST='$(LAYOUT_NETLIST)' \
	SDC_FILE='$(LAYOUT_SDC)' \
	TECH_LEF='$(TECH_LEF)' \
	CELL_LEF='$(CELL_LEF)' \
	MACRO_LEFS='$(MACRO_LEFS)' \
	LIB_FILES='$(CELL_LIB_SLOW) $(MACRO_LIBS)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Each stage reruns when the content of one of its inputs changes:
# $(call layout_stamp,STAGE,INPUTS)
layout_stamp = @$(PYTHON) flow/stamp.py $(LAYOUT_DIR)/$(1).sha --text '$(PNR_VERSION)' \
	--text 'threads $(LAYOUT_THREADS)' $(PNR_INPUTS) $(2)

LAYOUT_COMMON = flow/settings.tcl flow/views.tcl flow/checks.tcl flow/npc_guards.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.py flow/pins.py \
	$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_LIB_SLOW) $(MACRO_LIBS)

$(LAYOUT_DIR)/floorplan.sha: FORCE $(LAYOUT_NETLIST) $(MACRO_LIBS)
	$(call layout_stamp,floorplan,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.sha
	$(call place_and_route,floorplan)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/pdn.sha: FORCE $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stamp,pdn,$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON) flow/pdn.tcl)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/pdn.sha
	$(call place_and_route,pdn)

pdn: $(LAYOUT_DIR)/2_pdn.odb

# ----------------------------------------------------------------------------
# Scan registers
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/scan_swap.sha: FORCE $(LAYOUT_DIR)/2_pdn.odb
	$(call layout_stamp,scan_swap,$(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_COMMON) flow/scan_swap.tcl)

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/scan_swap.sha
	$(call place_and_route,scan_swap)

scan_swap: $(LAYOUT_DIR)/3_scan.odb

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------
GLOBAL_PLACE_INPUTS = $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_COMMON) flow/global_place.tcl \
	flow/scan_stitch.tcl $(LAYOUT_SDC) $(CELL_LIB_SLOW) $(MACRO_LIBS)

$(LAYOUT_DIR)/global_place.sha: FORCE $(LAYOUT_DIR)/3_scan.odb $(MACRO_LIBS)
	$(call layout_stamp,global_place,$(GLOBAL_PLACE_INPUTS))

$(LAYOUT_DIR)/4_global.odb: $(LAYOUT_DIR)/global_place.sha
	$(call place_and_route,global_place)

global_place: $(LAYOUT_DIR)/4_global.odb

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/spares.sha: FORCE $(LAYOUT_DIR)/4_global.odb
	$(call layout_stamp,spares,$(LAYOUT_DIR)/4_global.odb $(LAYOUT_COMMON) flow/spares.tcl)

$(LAYOUT_DIR)/4_spares.odb: $(LAYOUT_DIR)/spares.sha
	$(call place_and_route,spares)

spares: $(LAYOUT_DIR)/4_spares.odb

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
DETAIL_PLACE_INPUTS = $(LAYOUT_DIR)/4_spares.odb $(LAYOUT_COMMON) flow/detail_place.tcl \
	$(LAYOUT_SDC) $(CELL_LIB_SLOW) $(MACRO_LIBS)

$(LAYOUT_DIR)/detail_place.sha: FORCE $(LAYOUT_DIR)/4_spares.odb
	$(call layout_stamp,detail_place,$(DETAIL_PLACE_INPUTS))

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/detail_place.sha
	$(call place_and_route,detail_place)

place: $(LAYOUT_DIR)/5_place.odb

# ----------------------------------------------------------------------------
# Reports, picture and checks
# ----------------------------------------------------------------------------
REPORT_PLACED_INPUTS = $(LAYOUT_DIR)/5_place.odb $(LAYOUT_COMMON) flow/report_placed.tcl \
	$(LAYOUT_SDC) $(CELL_LIB_SLOW) $(MACRO_LIBS)

$(LAYOUT_DIR)/report_placed.sha: FORCE $(LAYOUT_DIR)/5_place.odb
	$(call layout_stamp,report_placed,$(REPORT_PLACED_INPUTS))

$(LAYOUT_DIR)/placed_timing.rpt: $(LAYOUT_DIR)/report_placed.sha
	$(call place_and_route_report,report_placed)

placed_report: $(LAYOUT_DIR)/placed_timing.rpt

$(LAYOUT_DIR)/picture.sha: FORCE $(LAYOUT_DIR)/5_place.odb
	@$(PYTHON) flow/stamp.py $@ $(LAYOUT_DIR)/5_place.def flow/picture.py $(CELL_LEF) $(MACRO_LEFS)

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/picture.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd placed_def=$(LAYOUT_DIR)/5_place.def \
		-rd lefs='$(CELL_LEF) $(MACRO_LEFS)' -rd png=$@ > $(LAYOUT_DIR)/picture.log 2>&1

picture: $(LAYOUT_DIR)/placed.png

# The check reads the legal placement, or the one given as CHECK_DEF (such as
# 4_global.def, where cells are not yet in rows)
CHECK_DEF ?= $(LAYOUT_DIR)/5_place.def

check_placed: $(if $(filter $(LAYOUT_DIR)/%,$(CHECK_DEF)),$(patsubst %.def,%.odb,$(CHECK_DEF)))
	$(PYTHON) flow/check_placed.py $(CHECK_DEF) flow/settings.tcl $(CELL_LEF) $(MACRO_LEFS)

layout: placed_report picture check_placed
