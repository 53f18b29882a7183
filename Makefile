# ============================================================================
# Makefile    Aosta-TLE build, test, flow and sign-off
# ============================================================================

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 8
PYTHON      ?= python3

export BUILD THREADS

# Release whose layout is rebuilt under build/base, for the frozen check and
# as the start of a change. With LAYOUT_FROM = change the final layout is the
# change stage's, on that release's routed database; with synthesis it is
# built from the synthesized netlist.
BASE_COMMIT ?= 510ada9
LAYOUT_FROM ?= synthesis

.PHONY: all ci signoff clean
all: ci

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/layout.mk
-include flow/cts.mk
-include flow/route.mk
-include flow/eco.mk
-include flow/change.mk
-include flow/handoff.mk
-include signoff/signoff.mk
-include tests/formal/formal.mk
-include tests/mutants/mutants.mk

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/aosta_tle.toml
CI_CHECKS      ?= lock,design,bench,mutants,coverage
CI_LAYOUT       = $(BUILD)/aosta_tle/layout

CI_STEPS := ci-function ci-model ci-lanes1 ci-sram-clocks ci-flow ci-equiv ci-early ci-floorplan \
            ci-floorplan-fault ci-spares ci-reset-capture

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function

ci-model:
	$(MAKE) --no-print-directory model-test

ci-lanes1:
	$(MAKE) --no-print-directory sim-lanes1

# Every SRAM port clocked only as its gate allows, on every bench run of the
# RTL, and the check on a copy whose write-only ports read
ci-sram-clocks:
	$(MAKE) --no-print-directory own-sram-clocks-rtl own-fault-sram-clocks-rtl

ci-flow:
	$(MAKE) --no-print-directory place placed_report THREADS=$(THREADS)

ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv EQUIV_JOB=scan EQUIV_NETLIST=$(CI_LAYOUT)/5_place.v

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(CI_LAYOUT)/5_place.def -j $(THREADS) --out $(BUILD)/signoff/early

ci-floorplan: ci-flow
	$(MAKE) --no-print-directory check_placed CHECK_DEF=$(CI_LAYOUT)/5_place.def

# The placed-design check must reject a copy with one fault of each kind
ci-floorplan-fault: ci-flow
	! $(PYTHON) flow/check_placed.py --broken $(CI_LAYOUT)/5_place.def flow/settings.tcl $(CELL_LEF) $(MACRO_LEFS)

# The placed spare groups against their plan, and the check on a copy with
# one spare removed
ci-spares: ci-flow
	$(MAKE) --no-print-directory own-spares own-fault-spares FINAL_DEF=$(CI_LAYOUT)/5_place.def

# The reset capture check on the placed netlist, and on a copy whose FIFO
# write register is cleared straight from the reset
ci-reset-capture: ci-flow
	$(MAKE) --no-print-directory own-reset-capture own-fault-reset-capture FINAL_NETLIST=$(CI_LAYOUT)/5_place.v \
	    OWN_DIR=$(BUILD)/own_checks_placed

# ----------------------------------------------------------------------------
# Four-state runs with one MAC lane
# ----------------------------------------------------------------------------
# Every bench run in the four-state simulator with the top built for one
# lane; each log must show the lane count that the design reports
SIM4_LANES1_DIR = $(BUILD)/bench4_lanes1

.PHONY: sim4-lanes1

sim4-lanes1:
	@$(MAKE) --no-print-directory sim4 BENCH_DIR=$(SIM4_LANES1_DIR) BENCH_DEFINES="$(BENCH_DEFINES) BENCH_LANES=1"
	@missing=0; for run in $(BENCH_RUNS); do \
	    grep -qx "run $$run: 1 MAC lanes" $(SIM4_LANES1_DIR)/$$run.4state.log || { echo "FAIL $$run: no one-lane line"; missing=1; }; \
	done; test $$missing -eq 0 && echo "one lane, four states: every run reports 1 MAC lanes"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The repair stage on the routed database rewrites the final views, so the
# GDS is streamed after it
ifeq ($(LAYOUT_FROM),change)
$(FINAL_DIR)/gds.sha: $(LAYOUT_DIR)/10_change.odb
gds: change
else
$(FINAL_DIR)/gds.sha: $(LAYOUT_DIR)/9_eco.odb
gds: eco
endif

.PHONY: signoff

# SIGNOFF_ARGS passes options such as --record to the sign-off command
SIGNOFF_ARGS ?=

# The design as this tree builds it, with release 1.2's layout rebuilt by
# make base for the frozen check, then the project's own checks and the
# early run on the final layout
signoff: gds base
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-early-final || status=1; \
	exit $$status

# The sign-off command's early run (constraints and taps, with ideal clocks
# and no parasitics) on the final DEF, in a folder of its own. While the
# whole run's audit search aborts on this layout, it stands in for the sdc,
# constrained and exceptions checks on the final netlist.
.PHONY: signoff-early-final
SIGNOFF_EARLY_FINAL = $(BUILD)/signoff/early_final

signoff-early-final:
	signoff run $(SIGNOFF_CONFIG) --early $(FINAL_DIR)/$(TOP).def -j $(THREADS) --out $(SIGNOFF_EARLY_FINAL)
