# ============================================================================
# Makefile
# Glaze-BRX build, test and sign-off targets
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/glaze_brx.toml
JOBS    ?= 8

.PHONY: all ci check-function check-early signoff signoff-function cases

all: ci

-include tb/bench.mk
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

check-function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

signoff:
	signoff run $(CONFIG) -j $(JOBS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
