# ============================================================================
# formal.mk    Formal proofs of the project's own
# ============================================================================

.PHONY: prove-mutant98

FORMAL_DIR := tests/formal
M98_DIR    ?= $(BUILD)/formal/mutant98
M98_SBY    ?= $(FORMAL_DIR)/mutant98.sby

# ----------------------------------------------------------------------------
# Mutant 98 of the sign-off mutant run (runs/second_mutants.rst)
# ----------------------------------------------------------------------------
# The mutated tracker and the range unit that answers in the cycle after its
# start are written from rtl/ into $(M98_DIR)/src. Task proof must pass and
# task early must fail in its base case on range_waiting; a time-out, an
# unknown or an error fails the target.
prove-mutant98:
	@rm -rf $(M98_DIR) && mkdir -p $(M98_DIR)/src
	$(PYTHON) $(FORMAL_DIR)/edit_rtl.py mutant98 rtl/tracker.sv $(M98_DIR)/src/tracker_m98.sv
	$(PYTHON) $(FORMAL_DIR)/edit_rtl.py early_range rtl/range_unit.sv $(M98_DIR)/src/range_unit_early.sv
	M98_SRC=$(abspath $(M98_DIR)/src) sby --prefix $(M98_DIR)/mutant98 $(M98_SBY) \
	    > $(M98_DIR)/sby.log 2>&1 || true
	@grep -h "summary:\|DONE" $(M98_DIR)/mutant98_proof/logfile.txt $(M98_DIR)/mutant98_early/logfile.txt \
	    2>/dev/null | sed 's/^SBY [0-9:]* //'
	@proof=$$(cut -d' ' -f1 $(M98_DIR)/mutant98_proof/status 2>/dev/null); \
	early=$$(cut -d' ' -f1 $(M98_DIR)/mutant98_early/status 2>/dev/null); \
	ok=1; \
	if [ "$$proof" = PASS ] && grep -q "successful proof by k-induction" $(M98_DIR)/mutant98_proof/logfile.txt; \
	then echo "prove-mutant98: proof PASS"; \
	else echo "prove-mutant98: proof $${proof:-did not run}, not PASS"; ok=0; fi; \
	if [ "$$early" = FAIL ] && grep -q "returned FAIL for basecase" $(M98_DIR)/mutant98_early/logfile.txt \
	    && grep -q "failed assertion miter.gold.range_waiting_low" $(M98_DIR)/mutant98_early/logfile.txt; \
	then echo "prove-mutant98: early FAIL as it must, at $$(grep -o 'gold.range_waiting_low.* step [0-9]*' \
	    $(M98_DIR)/mutant98_early/logfile.txt | grep -o 'step [0-9]*$$')"; \
	else echo "prove-mutant98: early $${early:-did not run}, not a base-case FAIL on range_waiting"; ok=0; fi; \
	test $$ok = 1
