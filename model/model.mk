# ============================================================================
# model.mk    Reference model checks and case generation
# ============================================================================

MODEL_DIR   := model
CASES_DIR   := tests/cases

.PHONY: cases model-test

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)

# Falls back to the file's own runner where pytest is not installed
model-test:
	@if $(PYTHON) -c 'import pytest' 2>/dev/null; then \
		$(PYTHON) -m pytest -q $(MODEL_DIR)/test_model.py; \
	else \
		$(PYTHON) $(MODEL_DIR)/test_model.py; \
	fi
