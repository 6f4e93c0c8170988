# ============================================================================
# Makefile
# Glaze-BRX build, test and sign-off targets
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/glaze_brx.toml
JOBS    ?= 8

.PHONY: all ci check-function signoff cases picture

all: ci

-include tb/bench.mk
-include tb/scan.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/eco.mk

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Layout picture for the README
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 6_final

picture:
	PICTURE_ODB=build/flow/results/ihp-sg13g2/glaze_brx/base/$(PICTURE_STAGE).odb \
	PICTURE_PNG=doc/images/glaze_brx_$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/picture.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

check-function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

# From a clean checkout: the flow to GDS, the ECO, the hand-off views, the
# whole sign-off run and the project's own checks
signoff:
	JOBS=$(JOBS) bash scripts/signoff.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
