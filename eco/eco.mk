# ============================================================================
# eco.mk    Change sources patched onto a copy of the release
# ============================================================================

.PHONY: eco-source eco-sim

# The release's RTL, bench, model and cases stay as they are, so that make
# rebuilds its database. The change is a set of patches, applied in name
# order to a copy.
ECO_DIR      = $(BUILD)/eco
ECO_SOURCE   = $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk model/*.py model/*.mk tests/cases/*.txt))

$(ECO_SOURCE)/patched: $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-source: $(ECO_SOURCE)/patched

# Bench runs on the patched copy, each with its case file from the copy
ECO_BENCH_BIN = $(ECO_DIR)/bench/obj/$(BENCH_TOP)

$(ECO_BENCH_BIN): $(ECO_SOURCE)/patched $(KIT_MODELS)
	@mkdir -p $(ECO_DIR)/bench
	@echo "bench: building $(BENCH_TOP) on the change"
	@verilator --binary --timing -Wno-fatal $(addprefix -D,$(BENCH_DEFINES)) \
	    --top-module $(BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(ECO_DIR)/bench/obj -o $(BENCH_TOP) \
	    $(KIT_MODELS) $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)) $(addprefix $(ECO_SOURCE)/,$(BENCH_FILES)) \
	    > $(ECO_DIR)/bench/build.log 2>&1 || { grep -E '^%Error' $(ECO_DIR)/bench/build.log | head -20; exit 1; }

# $(call eco_bench_run,RUN)
eco_bench_run = $(ECO_BENCH_BIN) +test=$(1) $(BENCH_ARGS_$(1)) +case=$(ECO_SOURCE)/tests/cases/$(1).txt \
	    +period_ns=$(BENCH_PERIOD) 2>&1 | $(bench_quiet) > $(ECO_DIR)/bench/$(1).log; \
	if $(call bench_verdict,$(ECO_DIR)/bench/$(1).log); then printf '%-14s pass\n' $(1); \
	else printf '%-14s FAIL  (%s)\n' $(1) $(ECO_DIR)/bench/$(1).log; \
	    grep -m 3 'BENCH FAIL' $(ECO_DIR)/bench/$(1).log | sed 's/^/    /'; false; fi

eco-sim: $(ECO_BENCH_BIN)
	@passed=0; failed=0; \
	$(foreach run,$(BENCH_RUNS),if $(call eco_bench_run,$(run)); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; ) \
	echo "change: $$passed passed, $$failed failed"; test $$failed -eq 0

$(addprefix eco-sim-,$(BENCH_RUNS)): eco-sim-%: $(ECO_BENCH_BIN)
	@$(call eco_bench_run,$*)

# Synthesis of the patched RTL, which the equivalence checks of the change
# compare the layout with
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_NETLIST   = $(ECO_DIR)/$(TOP)/synth/$(TOP).v

.PHONY: eco-synth
eco-synth: $(ECO_SOURCE)/patched
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) RTL_FILES='$(ECO_RTL_FILES)' DESIGN_JSON=/dev/null \
	    > $(ECO_DIR)/synth.log || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	@grep -i -m 3 'cells\|slack' $(ECO_DIR)/$(TOP)/synth/results.txt

# The errors run of the change on a copy whose report write drops a loss of
# the same cycle, which must fail at the lost sweep
ECO_MUTANT     = eco/mutants/lost_write_cycle_lost.diff
ECO_MUTANT_DIR = $(ECO_DIR)/mutant

.PHONY: eco-sim-lost-mutant
eco-sim-lost-mutant: $(ECO_SOURCE)/patched
	@rm -rf $(ECO_MUTANT_DIR) && mkdir -p $(ECO_MUTANT_DIR) && cp -r $(ECO_SOURCE) $(ECO_MUTANT_DIR)/source
	@patch -s -p1 -d $(ECO_MUTANT_DIR)/source < $(ECO_MUTANT)
	@touch $(ECO_MUTANT_DIR)/source/patched
	@if $(MAKE) --no-print-directory eco-sim-errors ECO_DIR=$(ECO_MUTANT_DIR); then \
	    echo "FAIL eco-sim-lost-mutant: the errors run passed on the copy"; false; \
	elif grep -q 'BENCH FAIL .*lost sweep' $(ECO_MUTANT_DIR)/bench/errors.log; then \
	    echo "pass eco-sim-lost-mutant: $$(grep -m 1 'BENCH FAIL' $(ECO_MUTANT_DIR)/bench/errors.log)"; \
	else \
	    echo "FAIL eco-sim-lost-mutant: the copy failed elsewhere than the sweep"; false; \
	fi
