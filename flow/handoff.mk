# ============================================================================
# handoff.mk    Hand-off views of the block and their load checks
# ============================================================================

.PHONY: views views-from views-check views-check-faults views-compare FORCE
.DELETE_ON_ERROR:

FORCE:

include tools/views.mk

# ----------------------------------------------------------------------------
# Sources and folders
# ----------------------------------------------------------------------------
# The views are written from the final database in VIEWS_SOURCE_DIR. A copy
# of it can be named there, and views-from then builds from the copy
# without the layout stages.
VIEWS_SOURCE_DIR ?= $(FINAL_DIR)
VIEWS_DIR        ?= $(LEVEL_DIR)/views
HANDOFF_DIR      ?= $(LEVEL_DIR)/handoff
VIEWS_THREADS     = $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
VIEWS_PYTHON     ?= $(or $(PYTHON_EXE),$(PYTHON))
STA              ?= sta
OPENROAD         ?= openroad

VIEW_SOURCE_DB   = $(VIEWS_SOURCE_DIR)/$(TOP).odb
VIEW_SOURCE_DEF  = $(VIEWS_SOURCE_DIR)/$(TOP).def
VIEW_SOURCE_GDS  = $(VIEWS_SOURCE_DIR)/$(TOP).gds

# Environment of every view session
handoff_env = \
	FLOW_DIR=flow \
	VIEWS_DIR='$(VIEWS_DIR)' \
	VIEWS_SOURCE_DIR='$(VIEWS_SOURCE_DIR)' \
	DESIGN='$(TOP)' \
	LAYOUT_THREADS='$(VIEWS_THREADS)'

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Each timing corner takes its cell library and the SPEF of its extraction
# corner. The SRAMs have typical views only.
VIEW_MODES      := func shift
VIEW_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_RC_CORNERS := min nom max

VIEW_LIB_ss_100C_1v60  = $(CELL_LIB_SLOW)
VIEW_LIB_tt_025C_1v80  = $(CELL_LIB_TYPICAL)
VIEW_LIB_ff_n40C_1v95  = $(CELL_LIB_FAST)
VIEW_RC_ss_100C_1v60  := max
VIEW_RC_tt_025C_1v80  := nom
VIEW_RC_ff_n40C_1v95  := min

RC_RULES_DIR  = $(PDK_ROOT)/sky130A/libs.tech/openlane
rc_rules      = $(RC_RULES_DIR)/rules.openrcx.sky130A.$(1).calibre

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
VIEW_GDS        = $(VIEWS_DIR)/$(TOP).gds
VIEW_LEF        = $(VIEWS_DIR)/$(TOP).lef
VIEW_NETLIST    = $(VIEWS_DIR)/$(TOP).v
VIEW_PG_NETLIST = $(VIEWS_DIR)/$(TOP).pg.v
VIEW_SPEFS      = $(foreach corner,$(VIEW_RC_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS       = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_MODELS     = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_NOTES      = $(VIEWS_DIR)/NOTES.txt

VIEW_FILES = $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PG_NETLIST) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_MODELS)

# GDS
$(HANDOFF_DIR)/gds.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ $(VIEW_SOURCE_GDS)

$(VIEW_GDS): $(HANDOFF_DIR)/gds.sha
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE_GDS) $@

# Abstract, netlists and parasitics
VIEW_RC_RULES = $(foreach corner,$(VIEW_RC_CORNERS),$(corner) $(call rc_rules,$(corner)))

$(HANDOFF_DIR)/layout.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ --text '$(PNR_VERSION)' --text 'threads $(VIEWS_THREADS)' $(VIEW_SOURCE_DB) \
		flow/handoff_layout.tcl flow/settings.tcl $(HANDOFF_TOOL_INPUTS) \
		$(foreach corner,$(VIEW_RC_CORNERS),$(call rc_rules,$(corner)))

$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PG_NETLIST) $(VIEW_SPEFS) &: $(HANDOFF_DIR)/layout.sha
	@mkdir -p $(VIEWS_DIR)
	VIEW_RC_RULES='$(VIEW_RC_RULES)' $(call handoff_session,handoff_layout,layout)

# Constraints
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc flow/handoff_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff_sdc.py $< $@

# Timing models, one session a mode and corner: $(TOP)_MODE_CORNER.lib
view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))
view_sdc    = $(VIEWS_DIR)/$(TOP)_$(call view_mode,$(1)).sdc
view_spef   = $(VIEWS_DIR)/$(TOP)_$(VIEW_RC_$(call view_corner,$(1))).spef
view_libs   = $(VIEW_LIB_$(call view_corner,$(1))) $(MACRO_LIBS)

VIEW_MODEL_STAMPS = $(patsubst $(VIEWS_DIR)/$(TOP)_%.lib,$(HANDOFF_DIR)/model_%.sha,$(VIEW_MODELS))
.SECONDARY: $(VIEW_MODEL_STAMPS)

$(HANDOFF_DIR)/model_%.sha: FORCE $(VIEW_SDCS) $(VIEW_SPEFS) $(MACRO_LIBS)
	@$(PYTHON) flow/stamp.py $@ --text '$(PNR_VERSION)' $(VIEW_SOURCE_DB) flow/handoff_model.tcl \
		$(HANDOFF_TOOL_INPUTS) $(call view_sdc,$*) $(call view_spef,$*) $(call view_libs,$*)

$(VIEWS_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/model_%.sha
	LIB_FILES='$(call view_libs,$*)' VIEW_SDC='$(call view_sdc,$*)' VIEW_SPEF='$(call view_spef,$*)' \
		VIEW_LIBRARY='$(TOP)_$*' VIEW_MODEL='$@' $(call handoff_session,handoff_model,model_$*)

# Notes
$(VIEW_NOTES): $(VIEW_FILES) flow/handoff_notes.py
	$(PYTHON) flow/handoff_notes.py $@ --top $(TOP) --source $(VIEW_SOURCE_DB) $(VIEW_SOURCE_GDS) \
		--sdc $(FUNC_SDC) $(SHIFT_SDC) --views $(VIEW_FILES) \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEW_LIB_$(corner)) $(VIEW_RC_$(corner)))

views-from: $(VIEW_FILES) $(VIEW_NOTES)
	@echo "views in $(VIEWS_DIR)"

# A clean checkout builds the final layout first
views: gds
	@$(MAKE) --no-print-directory views-from

# ----------------------------------------------------------------------------
# Load checks
# ----------------------------------------------------------------------------
# Each view is read once, and a check fails on any message of the tools that
# read it, but for the few that flow/handoff_check.py lets pass with their
# reason. views-check reads the views as they are and builds none.
VIEW_CHECK_DIR  = $(HANDOFF_DIR)/check
VIEW_FAULT_DIR  = $(HANDOFF_DIR)/faults
VIEW_CHECK_LIBS = $(CELL_LIB_TYPICAL) $(MACRO_LIBS)
MACRO_GDS      ?= $(foreach macro,$(MACROS),$(KIT_DIR)/sky130_sram_macros/gds/$(macro).gds)
HANDOFF_MAKE    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call handoff_check,WORK) runs flow/handoff_check.py with its sessions in WORK
handoff_check = $(PYTHON) flow/handoff_check.py --top $(TOP) --work $(1) --sta $(STA) --openroad $(OPENROAD)

# $(call check_gds,GDS,WORK)
check_gds = $(VIEWS_PYTHON) flow/handoff_check.py --top $(TOP) --work $(2) gds $(1) --netlist $(VIEW_NETLIST) \
	--def $(VIEW_SOURCE_DEF) --macro-lefs $(MACRO_LEFS) --macro-gds $(MACRO_GDS)

# $(call check_lef,LEF,NETLISTS,WORK)
check_lef = $(call handoff_check,$(3)) lef $(1) --netlists $(2) --def $(VIEW_SOURCE_DEF) \
	--tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lefs $(MACRO_LEFS) --settings flow/settings.tcl

# $(call check_liberty,MODEL_DIR,WORK)
check_liberty = $(call handoff_check,$(2)) liberty $(1) --netlist $(VIEW_NETLIST) \
	--sdc $(foreach mode,$(VIEW_MODES),$(mode)=$(VIEWS_DIR)/$(TOP)_$(mode).sdc) --corners $(VIEW_CORNERS)

# $(call check_spef,SPEFS,WORK)
check_spef = $(call handoff_check,$(2)) spef $(1) --netlist $(VIEW_NETLIST) --libs $(VIEW_CHECK_LIBS)

# $(call check_sdc,SDCS,WORK)
check_sdc = $(call handoff_check,$(2)) sdc $(1) --netlist $(VIEW_NETLIST) --libs $(VIEW_CHECK_LIBS)

VIEW_CHECKS := views-check-gds views-check-lef views-check-liberty views-check-spef views-check-sdc

.PHONY: $(VIEW_CHECKS)

views-check-gds:
	@$(call check_gds,$(VIEW_GDS),$(VIEW_CHECK_DIR))

views-check-lef:
	@$(call check_lef,$(VIEW_LEF),$(VIEW_NETLIST) $(VIEW_PG_NETLIST),$(VIEW_CHECK_DIR))

views-check-liberty: $(MACRO_LIBS)
	@$(call check_liberty,$(VIEWS_DIR),$(VIEW_CHECK_DIR))

views-check-spef: $(MACRO_LIBS)
	@$(call check_spef,$(VIEW_SPEFS),$(VIEW_CHECK_DIR))

views-check-sdc: $(MACRO_LIBS)
	@$(call check_sdc,$(VIEW_SDCS),$(VIEW_CHECK_DIR))

views-check:
	@passed=0; failed=0; \
	for check in $(VIEW_CHECKS); do \
	    echo "== $$check"; start=$$(date +%s); \
	    if $(HANDOFF_MAKE) $$check; then passed=$$((passed + 1)); result=pass; \
	    else failed=$$((failed + 1)); result=FAIL; fi; \
	    echo "$$result $$check $$(( $$(date +%s) - start )) s"; echo; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# ----------------------------------------------------------------------------
# Models against flat timing
# ----------------------------------------------------------------------------
# Each corner is timed twice, flat on the netlist and SPEF and through its
# func model in a wrapper, and every port's setup and hold slack must agree.
# The tolerance leaves room for the model's table interpolation, and a model
# that lacks the parent's derate is off by 126 ps and more at ss.
VIEW_COMPARE_DIR        = $(HANDOFF_DIR)/compare
VIEW_COMPARE_MODE      ?= func
VIEW_COMPARE_CORNERS   ?= ss_100C_1v60 ff_n40C_1v95
VIEW_COMPARE_TOLERANCE ?= 10

# The timer sessions run on one thread: with several, sta can crash at
# random (segmentation fault) in the searches from smp_window, which pass the
# sample gate latch, and the comparison then fails without a figure.
VIEW_COMPARE_THREADS   ?= 1

# $(call compare_models,MODEL_DIR,WORK)
compare_models = $(PYTHON) flow/handoff_compare.py compare --top $(TOP) --work $(2) --sta $(STA) \
	--threads $(VIEW_COMPARE_THREADS) --netlist $(VIEW_NETLIST) --sdc $(VIEWS_DIR)/$(TOP)_$(VIEW_COMPARE_MODE).sdc \
	--mode $(VIEW_COMPARE_MODE) --models $(1) --tolerance $(VIEW_COMPARE_TOLERANCE) \
	$(foreach corner,$(VIEW_COMPARE_CORNERS),--corner $(corner) \
	    $(VIEWS_DIR)/$(TOP)_$(VIEW_RC_$(corner)).spef $(VIEW_LIB_$(corner)) $(MACRO_LIBS))

views-compare: $(MACRO_LIBS)
	@$(call compare_models,$(VIEWS_DIR),$(VIEW_COMPARE_DIR))

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each check runs once on a copy of its view with one fault and must fail
# there, with the line that names the fault: $(call view_fault,NAME,PATTERN,COMMAND)
view_fault = log=$(VIEW_FAULT_DIR)/$(1).log; \
	if $(3) > $$log 2>&1; then echo "FAIL $(1): the check passed on its broken view ($$log)"; false; \
	elif grep -q -E '$(2)' $$log; then echo "pass $(1): $$(grep -m 1 -E '$(2)' $$log)"; \
	else echo "FAIL $(1): the check failed without naming the fault ($$log)"; false; fi

# $(call break_view,KIND,SOURCE,OUTPUT[,OPTIONS])
break_view = $(VIEWS_PYTHON) flow/handoff_check.py break $(1) $(2) $(3) $(4)

VIEW_FAULTS := views-fault-gds views-fault-lef views-fault-netlist views-fault-liberty-corner \
               views-fault-liberty-arcs views-fault-spef views-fault-sdc views-fault-compare-delay \
               views-fault-compare-window views-fault-compare-arcs

.PHONY: $(VIEW_FAULTS)

views-fault-gds:
	@mkdir -p $(VIEW_FAULT_DIR)
	@$(call break_view,gds,$(VIEW_GDS),$(VIEW_FAULT_DIR)/$(TOP).gds)
	@$(call view_fault,gds,^FAIL  gds  sky130_sram_.* instances in the top cell,$(call check_gds,$(VIEW_FAULT_DIR)/$(TOP).gds,$(VIEW_FAULT_DIR)/gds))

views-fault-lef:
	@mkdir -p $(VIEW_FAULT_DIR)
	@$(call break_view,lef,$(VIEW_LEF),$(VIEW_FAULT_DIR)/$(TOP).lef)
	@$(call view_fault,lef,^FAIL  lef  .*port \S+ has no pin in the abstract,$(call check_lef,$(VIEW_FAULT_DIR)/$(TOP).lef,$(VIEW_NETLIST),$(VIEW_FAULT_DIR)/lef))

views-fault-netlist:
	@mkdir -p $(VIEW_FAULT_DIR)
	@$(call break_view,netlist,$(VIEW_NETLIST),$(VIEW_FAULT_DIR)/$(TOP).v)
	@$(call view_fault,netlist,^FAIL  lef  .*_missing,$(call check_lef,$(VIEW_LEF),$(VIEW_FAULT_DIR)/$(TOP).v,$(VIEW_FAULT_DIR)/netlist))

# The fast model takes the slow model's delays, the fault that one session
# for several corners makes
views-fault-liberty-corner: $(MACRO_LIBS)
	@mkdir -p $(VIEW_FAULT_DIR)/corner
	@cp $(VIEW_MODELS) $(VIEW_FAULT_DIR)/corner/
	@$(call break_view,liberty-corner,$(VIEWS_DIR)/$(TOP)_func_$(firstword $(VIEW_CORNERS)).lib,$(VIEW_FAULT_DIR)/corner/$(TOP)_func_$(lastword $(VIEW_CORNERS)).lib,--library $(TOP)_func_$(lastword $(VIEW_CORNERS)))
	@$(call view_fault,liberty-corner,^FAIL  liberty  func $(lastword $(VIEW_CORNERS)): .* not before,$(call check_liberty,$(VIEW_FAULT_DIR)/corner,$(VIEW_FAULT_DIR)/corner_check))

views-fault-liberty-arcs: $(MACRO_LIBS)
	@mkdir -p $(VIEW_FAULT_DIR)/arcs
	@cp $(VIEW_MODELS) $(VIEW_FAULT_DIR)/arcs/
	@$(call break_view,liberty-arcs,$(VIEWS_DIR)/$(TOP)_func_$(firstword $(VIEW_CORNERS)).lib,$(VIEW_FAULT_DIR)/arcs/$(TOP)_func_$(firstword $(VIEW_CORNERS)).lib,--clock clk_ring)
	@$(call view_fault,liberty-arcs,^FAIL  liberty  .*clk_ring,$(call check_liberty,$(VIEW_FAULT_DIR)/arcs,$(VIEW_FAULT_DIR)/arcs_check))

views-fault-spef: $(MACRO_LIBS)
	@mkdir -p $(VIEW_FAULT_DIR)
	@$(call break_view,spef,$(lastword $(VIEW_SPEFS)),$(VIEW_FAULT_DIR)/$(TOP)_max.spef)
	@$(call view_fault,spef,^FAIL  spef  .*unannotated,$(call check_spef,$(VIEW_FAULT_DIR)/$(TOP)_max.spef,$(VIEW_FAULT_DIR)/spef))

views-fault-sdc: $(MACRO_LIBS)
	@mkdir -p $(VIEW_FAULT_DIR)
	@$(call break_view,sdc,$(firstword $(VIEW_SDCS)),$(VIEW_FAULT_DIR)/$(TOP)_func.sdc)
	@$(call view_fault,sdc,^FAIL  sdc  .*_port,$(call check_sdc,$(VIEW_FAULT_DIR)/$(TOP)_func.sdc,$(VIEW_FAULT_DIR)/sdc))

# The models to compare are copied, and the slow one is broken
VIEW_COMPARE_MODELS = $(foreach corner,$(VIEW_COMPARE_CORNERS),$(VIEWS_DIR)/$(TOP)_$(VIEW_COMPARE_MODE)_$(corner).lib)
VIEW_COMPARE_BROKEN = $(TOP)_$(VIEW_COMPARE_MODE)_$(firstword $(VIEW_COMPARE_CORNERS)).lib

# smp_ready leaves 20 ps later at every load and slew, twice the tolerance
views-fault-compare-delay: $(MACRO_LIBS)
	@mkdir -p $(VIEW_FAULT_DIR)/compare_delay
	@cp $(VIEW_COMPARE_MODELS) $(VIEW_FAULT_DIR)/compare_delay/
	@$(PYTHON) flow/handoff_compare.py break $(VIEWS_DIR)/$(VIEW_COMPARE_BROKEN) \
		$(VIEW_FAULT_DIR)/compare_delay/$(VIEW_COMPARE_BROKEN) --pin smp_ready --related clk_smp --add 0.020
	@$(call view_fault,compare-delay,^FAIL  compare  .*smp_ready differs by,$(call compare_models,$(VIEW_FAULT_DIR)/compare_delay,$(VIEW_FAULT_DIR)/compare_delay_check))

# smp_window's setup moves 50 ps in the model. Flat timing gives it its
# margin at the sample gate's latch, where it borrows, or at its registers.
views-fault-compare-window: $(MACRO_LIBS)
	@mkdir -p $(VIEW_FAULT_DIR)/compare_window
	@cp $(VIEW_COMPARE_MODELS) $(VIEW_FAULT_DIR)/compare_window/
	@$(PYTHON) flow/handoff_compare.py break $(VIEWS_DIR)/$(VIEW_COMPARE_BROKEN) \
		$(VIEW_FAULT_DIR)/compare_window/$(VIEW_COMPARE_BROKEN) --pin smp_window --related clk_smp --add 0.050
	@$(call view_fault,compare-window,^FAIL  compare  .*smp_window differs by,$(call compare_models,$(VIEW_FAULT_DIR)/compare_window,$(VIEW_FAULT_DIR)/compare_window_check))

# The ring ports lose their model arcs, so they are timed flat only
views-fault-compare-arcs: $(MACRO_LIBS)
	@mkdir -p $(VIEW_FAULT_DIR)/compare_arcs
	@cp $(VIEW_COMPARE_MODELS) $(VIEW_FAULT_DIR)/compare_arcs/
	@$(call break_view,liberty-arcs,$(VIEWS_DIR)/$(VIEW_COMPARE_BROKEN),$(VIEW_FAULT_DIR)/compare_arcs/$(VIEW_COMPARE_BROKEN),--clock clk_ring)
	@$(call view_fault,compare-arcs,^FAIL  compare  .*ring_\S+ has a \S+ slack in the flat timing only,$(call compare_models,$(VIEW_FAULT_DIR)/compare_arcs,$(VIEW_FAULT_DIR)/compare_arcs_check))

views-check-faults:
	@passed=0; failed=0; \
	for fault in $(VIEW_FAULTS); do \
	    if $(HANDOFF_MAKE) $$fault; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
