# ============================================================================
# Makefile    Aosta-TLE build, test, flow and sign-off
# ============================================================================

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 8
PYTHON      ?= python3

export BUILD THREADS

.PHONY: all ci signoff clean
all: ci

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/layout.mk

clean:
	rm -rf $(BUILD)/*
