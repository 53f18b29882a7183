# ============================================================================
# mutants.mk    Bench runs on copies of the RTL with a planted fault
# ============================================================================

# A copy whose lost-reply flag drops a loss taken in the cycle of a report
# write must fail the errors run, at its lost sweep
LOST_FLAG_DIR   = $(BUILD)/bench_lost_flag
LOST_FLAG_PATCH = tests/mutants/lost_write_cycle_lost.patch

.PHONY: sim-lost-mutant

sim-lost-mutant:
	@rm -rf $(LOST_FLAG_DIR) && mkdir -p $(LOST_FLAG_DIR)/rtl && cp rtl/*.sv $(LOST_FLAG_DIR)/rtl/
	@patch -s -d $(LOST_FLAG_DIR)/rtl -p1 < $(LOST_FLAG_PATCH)
	@if $(MAKE) --no-print-directory sim-errors BENCH_DIR=$(LOST_FLAG_DIR)/bench \
	    BENCH_RTL="$$(ls $(LOST_FLAG_DIR)/rtl/*.sv | sort | tr '\n' ' ')"; then \
	    echo "FAIL sim-lost-mutant: the errors run passed on the copy"; false; \
	elif grep -q 'BENCH FAIL .*lost sweep' $(LOST_FLAG_DIR)/bench/errors.log; then \
	    echo "pass sim-lost-mutant: $$(grep -m 1 'BENCH FAIL' $(LOST_FLAG_DIR)/bench/errors.log)"; \
	else \
	    echo "FAIL sim-lost-mutant: the copy failed elsewhere than the sweep"; false; \
	fi
