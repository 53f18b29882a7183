# ============================================================================
# formal.mk    Formal proofs of the project's own
# ============================================================================

.PHONY: prove-mutants prove-mutant94 prove-mutant96 prove-mutant98 prove-mutant111

FORMAL_DIR  := tests/formal
FORMAL_JOBS ?= 4
M94_DIR     ?= $(BUILD)/formal/mutant94
M94_SBY     ?= $(FORMAL_DIR)/mutant94.sby
M96_DIR     ?= $(BUILD)/formal/mutant96
M96_SBY     ?= $(FORMAL_DIR)/mutant96.sby
M98_DIR     ?= $(BUILD)/formal/mutant98
M98_SBY     ?= $(FORMAL_DIR)/mutant98.sby
M111_DIR    ?= $(BUILD)/formal/mutant111
M111_SBY    ?= $(FORMAL_DIR)/mutant111.sby

prove-mutants: prove-mutant94 prove-mutant96 prove-mutant98 prove-mutant111

# ----------------------------------------------------------------------------
# Mutant 94 of the sign-off mutant run (runs/second_mutants.rst)
# ----------------------------------------------------------------------------
# The range unit with the lost reset of range_done is written from rtl/ into
# $(M94_DIR)/src. Task proof must pass and task testmode must fail on the
# miter; a time-out, an unknown or an error fails the target.
prove-mutant94:
	@rm -rf $(M94_DIR) && mkdir -p $(M94_DIR)/src
	$(PYTHON) $(FORMAL_DIR)/edit_rtl.py mutant94 rtl/range_unit.sv $(M94_DIR)/src/range_unit_m94.sv
	M94_SRC=$(abspath $(M94_DIR)/src) sby -j $(FORMAL_JOBS) --prefix $(M94_DIR)/mutant94 $(M94_SBY) \
	    > $(M94_DIR)/sby.log 2>&1 || true
	@grep -h "summary:\|DONE" $(M94_DIR)/mutant94_proof/logfile.txt $(M94_DIR)/mutant94_testmode/logfile.txt \
	    2>/dev/null | sed 's/^SBY [0-9:]* //'
	@proof=$$(cut -d' ' -f1 $(M94_DIR)/mutant94_proof/status 2>/dev/null); \
	variant=$$(cut -d' ' -f1 $(M94_DIR)/mutant94_testmode/status 2>/dev/null); \
	ok=1; \
	if [ "$$proof" = PASS ] && grep -q "successful proof by k-induction" $(M94_DIR)/mutant94_proof/logfile.txt; \
	then echo "prove-mutant94: proof PASS"; \
	else echo "prove-mutant94: proof $${proof:-did not run}, not PASS"; ok=0; fi; \
	if [ "$$variant" = FAIL ] && grep -q "failed assertion miter._witness_.assert_auto_miter" $(M94_DIR)/mutant94_testmode/logfile.txt; \
	then echo "prove-mutant94: testmode FAIL as it must, at $$(grep -o 'assert_auto_miter.* step [0-9]*' \
	    $(M94_DIR)/mutant94_testmode/logfile.txt | grep -o 'step [0-9]*$$')"; \
	else echo "prove-mutant94: testmode $${variant:-did not run}, not a FAIL on the miter"; ok=0; fi; \
	test $$ok = 1

# ----------------------------------------------------------------------------
# Mutant 96 of the sign-off mutant run (runs/second_mutants.rst)
# ----------------------------------------------------------------------------
# The intake with the lost reset of s1_emit is written from rtl/ into
# $(M96_DIR)/src. Task proof must pass and task testmode must fail in its
# base case on the miter; a time-out, an unknown or an error fails the
# target.
prove-mutant96:
	@rm -rf $(M96_DIR) && mkdir -p $(M96_DIR)/src
	$(PYTHON) $(FORMAL_DIR)/edit_rtl.py mutant96 rtl/intake.sv $(M96_DIR)/src/intake_m96.sv
	M96_SRC=$(abspath $(M96_DIR)/src) sby -j $(FORMAL_JOBS) --prefix $(M96_DIR)/mutant96 $(M96_SBY) \
	    > $(M96_DIR)/sby.log 2>&1 || true
	@grep -h "summary:\|DONE" $(M96_DIR)/mutant96_proof/logfile.txt $(M96_DIR)/mutant96_testmode/logfile.txt \
	    2>/dev/null | sed 's/^SBY [0-9:]* //'
	@proof=$$(cut -d' ' -f1 $(M96_DIR)/mutant96_proof/status 2>/dev/null); \
	variant=$$(cut -d' ' -f1 $(M96_DIR)/mutant96_testmode/status 2>/dev/null); \
	ok=1; \
	if [ "$$proof" = PASS ] && grep -q "successful proof by k-induction" $(M96_DIR)/mutant96_proof/logfile.txt; \
	then echo "prove-mutant96: proof PASS"; \
	else echo "prove-mutant96: proof $${proof:-did not run}, not PASS"; ok=0; fi; \
	if [ "$$variant" = FAIL ] && grep -q "returned FAIL for basecase" $(M96_DIR)/mutant96_testmode/logfile.txt \
	    && grep -q "failed assertion miter._witness_.assert_auto_miter" $(M96_DIR)/mutant96_testmode/logfile.txt; \
	then echo "prove-mutant96: testmode FAIL as it must, at $$(grep -o 'assert_auto_miter.* step [0-9]*' \
	    $(M96_DIR)/mutant96_testmode/logfile.txt | grep -o 'step [0-9]*$$')"; \
	else echo "prove-mutant96: testmode $${variant:-did not run}, not a base-case FAIL on the miter"; ok=0; fi; \
	test $$ok = 1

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

# ----------------------------------------------------------------------------
# Mutant 111 of the sign-off mutant run (runs/second_mutants.rst)
# ----------------------------------------------------------------------------
# The beam with mutant 111, and both beams with the request from each
# correlator result, are written from rtl/ into $(M111_DIR)/src. Task proof
# must pass and task overlap must fail in its base case on the miter; a
# time-out, an unknown or an error fails the target.
prove-mutant111:
	@rm -rf $(M111_DIR) && mkdir -p $(M111_DIR)/src
	$(PYTHON) $(FORMAL_DIR)/edit_rtl.py mutant111 rtl/beam.sv $(M111_DIR)/src/beam_m111.sv
	$(PYTHON) $(FORMAL_DIR)/edit_rtl.py overlap_request rtl/beam.sv $(M111_DIR)/src/beam_overlap.sv
	$(PYTHON) $(FORMAL_DIR)/edit_rtl.py overlap_request $(M111_DIR)/src/beam_m111.sv $(M111_DIR)/src/beam_m111_overlap.sv
	M111_SRC=$(abspath $(M111_DIR)/src) sby -j $(FORMAL_JOBS) --prefix $(M111_DIR)/mutant111 $(M111_SBY) \
	    > $(M111_DIR)/sby.log 2>&1 || true
	@grep -h "summary:\|DONE" $(M111_DIR)/mutant111_proof/logfile.txt $(M111_DIR)/mutant111_overlap/logfile.txt \
	    2>/dev/null | sed 's/^SBY [0-9:]* //'
	@proof=$$(cut -d' ' -f1 $(M111_DIR)/mutant111_proof/status 2>/dev/null); \
	variant=$$(cut -d' ' -f1 $(M111_DIR)/mutant111_overlap/status 2>/dev/null); \
	ok=1; \
	if [ "$$proof" = PASS ] && grep -q "successful proof by k-induction" $(M111_DIR)/mutant111_proof/logfile.txt; \
	then echo "prove-mutant111: proof PASS"; \
	else echo "prove-mutant111: proof $${proof:-did not run}, not PASS"; ok=0; fi; \
	if [ "$$variant" = FAIL ] && grep -q "returned FAIL for basecase" $(M111_DIR)/mutant111_overlap/logfile.txt \
	    && grep -q "failed assertion miter._witness_.assert_auto_miter" $(M111_DIR)/mutant111_overlap/logfile.txt; \
	then echo "prove-mutant111: overlap FAIL as it must, at $$(grep -o 'assert_auto_miter.* step [0-9]*' \
	    $(M111_DIR)/mutant111_overlap/logfile.txt | grep -o 'step [0-9]*$$')"; \
	else echo "prove-mutant111: overlap $${variant:-did not run}, not a base-case FAIL on the miter"; ok=0; fi; \
	test $$ok = 1
