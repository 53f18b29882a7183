# ============================================================================
# own_checks.mk    Poppy command of the four-state sign-off check
# ============================================================================

FOUR_STATE_SIM ?= poppy

# $(call four_state_sim,DIR) simulates DIR/files.f from unknown register
# values, with specify blocks off, into DIR/sim.log and its exit code into
# DIR/status, so that the verdict can be read apart from the simulator.
four_state_sim = $(FOUR_STATE_SIM) sim -f $(1)/files.f --top four_state_tb -nospecify \
	--threads $(OWN_THREADS) --build-threads $(OWN_THREADS) --cache $(1)/cache \
	> $(1)/sim.log 2>&1; echo $$? > $(1)/status
