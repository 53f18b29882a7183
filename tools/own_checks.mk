# ============================================================================
# own_checks.mk    Poppy commands of the four-state sign-off checks
# ============================================================================

FOUR_STATE_SIM ?= poppy

# $(call four_state_sim,DIR) simulates DIR/files.f from unknown register
# values, with specify blocks off, into DIR/sim.log and its exit code into
# DIR/status, so that the verdict can be read apart from the simulator.
four_state_sim = $(FOUR_STATE_SIM) sim -f $(1)/files.f --top four_state_tb -nospecify \
	--threads $(OWN_THREADS) --build-threads $(OWN_THREADS) --cache $(1)/cache \
	> $(1)/sim.log 2>&1; echo $$? > $(1)/status

# $(call idle_clocks_sim,DIR,RUNS) runs each bench run of RUNS under the idle
# clock top on DIR/files.f, compiled once into DIR/cache. The bench's lines
# go to DIR/RUN.log without the SRAM models' access messages, the
# simulator's own to DIR/RUN.err, and its exit code to DIR/RUN.status.
idle_clocks_sim = $(foreach run,$(2),$(FOUR_STATE_SIM) sim -f $(1)/files.f --top $(IDLE_TOP) -nospecify \
	--threads $(OWN_THREADS) --build-threads $(OWN_THREADS) --cache $(1)/cache \
	+test=$(run) $(BENCH_ARGS_$(run)) +period_ns=$(BENCH_PERIOD) \
	2> $(1)/$(run).err | $(bench_quiet) > $(1)/$(run).log; echo $${PIPESTATUS[0]} > $(1)/$(run).status;)

# $(call sram_clocks_sim,DIR,RUNS) runs each bench run of RUNS under the SRAM
# clock top on DIR/files.f, with the same logs as idle_clocks_sim.
sram_clocks_sim = $(foreach run,$(2),$(FOUR_STATE_SIM) sim -f $(1)/files.f --top $(SRAM_CLOCK_TOP) -nospecify \
	--threads $(OWN_THREADS) --build-threads $(OWN_THREADS) --cache $(1)/cache \
	+test=$(run) $(BENCH_ARGS_$(run)) +period_ns=$(BENCH_PERIOD) \
	2> $(1)/$(run).err | $(bench_quiet) > $(1)/$(run).log; echo $${PIPESTATUS[0]} > $(1)/$(run).status;)
