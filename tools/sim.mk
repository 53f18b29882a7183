# ============================================================================
# sim.mk    Testbench runs in the Poppy four-state simulator
# ============================================================================

ifndef SIM_MK_LOADED
SIM_MK_LOADED := 1

POPPY         := poppy
POPPY_THREADS ?= 4
POPPY_VERSION  = $(shell $(POPPY) --version 2>/dev/null)

.PHONY: sim4 $(addprefix sim4-,$(BENCH_RUNS))

# $(call poppy_run,RUN): compiled once into the cache, then every run starts
# from unknown register values. The simulator's own messages go to stderr and
# are kept apart, so that the bench's closing line stays last.
poppy_run = start=$$(date +%s.%N); \
	$(POPPY) sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) \
	    --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
	    --cache $(BENCH_DIR)/poppy +test=$(1) +period_ns=$(BENCH_PERIOD) \
	    2> $(BENCH_DIR)/$(1).4state.err | $(bench_quiet) > $(BENCH_DIR)/$(1).4state.log; \
	status=$${PIPESTATUS[0]}; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && $(call bench_verdict,$(BENCH_DIR)/$(1).4state.log); then \
	    printf '%-14s pass  %5.1f s\n' $(1) $$seconds; \
	else \
	    printf '%-14s FAIL  %5.1f s  (%s)\n' $(1) $$seconds $(BENCH_DIR)/$(1).4state.log; \
	    grep -h -m 3 -e 'BENCH FAIL' -e 'error' $(BENCH_DIR)/$(1).4state.log $(BENCH_DIR)/$(1).4state.err \
	        | sed 's/^/    /'; false; \
	fi

sim4: $(BENCH_DIR)/files.f
	@passed=0; failed=0; \
	$(foreach run,$(BENCH_RUNS),if $(call poppy_run,$(run)); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; ) \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

$(addprefix sim4-,$(BENCH_RUNS)): sim4-%: $(BENCH_DIR)/files.f
	@$(call poppy_run,$*)

endif
