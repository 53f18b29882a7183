# ============================================================================
# change.mk    Functional change on the release's routed database
# ============================================================================

.PHONY: base change FORCE
.DELETE_ON_ERROR:

FORCE:

# ----------------------------------------------------------------------------
# Base release
# ----------------------------------------------------------------------------
# The base layout is rebuilt from the release commit's own files: git
# archive writes them into a tree of their own, whose make builds the layout
# there exactly as at the release. A checkout without that commit fails.
BASE_DIR         = $(BUILD)/base
BASE_TREE        = $(BASE_DIR)/tree
BASE_LEVEL       = $(BASE_TREE)/build/$(TOP)
BASE_DB          = $(BASE_LEVEL)/final/$(TOP).odb
BASE_NETLIST     = $(BASE_LEVEL)/synth/$(TOP).v
BASE_CHAINS      = $(BASE_LEVEL)/layout/scan_chains.rpt

$(BASE_DIR)/commit.sha: FORCE
	@mkdir -p $(@D)
	@commit=$$(git rev-parse --verify --quiet '$(BASE_COMMIT)^{commit}') \
	    || { echo "base: commit $(BASE_COMMIT) is not in this checkout"; exit 1; }; \
	$(PYTHON) flow/stamp.py $@ --text "$$commit"

# The files keep the commit's dates, so a marker of the extraction stands
# for them
$(BASE_DIR)/tree.done: $(BASE_DIR)/commit.sha
	rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE)
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_TREE)
	@touch $@

# The base tree's own make decides what to rebuild there
$(BASE_DIR)/layout.sha: FORCE $(BASE_DIR)/tree.done
	$(MAKE) --no-print-directory -C $(BASE_TREE) BUILD=build THREADS=$(THREADS) gds
	@$(PYTHON) flow/stamp.py $@ $(BASE_DB) $(BASE_NETLIST) $(BASE_CHAINS)

base: $(BASE_DIR)/layout.sha

# ----------------------------------------------------------------------------
# Patch and change stage
# ----------------------------------------------------------------------------
# The patch holds the registers whose next state differs between the base
# and the new synthesized netlists, and the gates of their fan-in that the
# base has no net for.
ECO_PATCH = $(LAYOUT_DIR)/change_patch.tcl

$(ECO_PATCH): $(BASE_DIR)/layout.sha $(SYNTH_NETLIST) flow/eco_patch.py $(CELL_LIB_SLOW) $(MACRO_LIBS)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_patch.py $(BASE_NETLIST) $(SYNTH_NETLIST) --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS) \
	    --out $@ > $(LAYOUT_DIR)/change_patch.log || { cat $(LAYOUT_DIR)/change_patch.log; exit 1; }
	@head -1 $(LAYOUT_DIR)/change_patch.log

CHANGE_INPUTS = $(BASE_DIR)/layout.sha $(ECO_PATCH) $(ROUTE_COMMON) $(CELL_LIB_FAST) flow/change.tcl \
	flow/npc_guards.tcl $(SHIFT_SDC)

$(LAYOUT_DIR)/change.sha: FORCE $(ECO_PATCH)
	$(call layout_stamp,change,$(CHANGE_INPUTS))

$(LAYOUT_DIR)/10_change.odb: private PNR_ALLOW := $(PNR_ALLOW),$(PNR_ALLOW_change)
$(LAYOUT_DIR)/10_change.odb: $(LAYOUT_DIR)/change.sha
	@mkdir -p $(FINAL_DIR)
	FINAL_DIR='$(FINAL_DIR)' FAST_LIB_FILES='$(CELL_LIB_FAST) $(MACRO_LIBS)' ECO_BASE_DB='$(BASE_DB)' \
	    ECO_PATCH='$(ECO_PATCH)' ECO_BASE_CHAINS='$(BASE_CHAINS)' $(call place_and_route,change)

change: $(LAYOUT_DIR)/10_change.odb
