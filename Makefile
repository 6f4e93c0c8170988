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

# Placement by RTL unit, and the readback nets' parasitics against sign-off.
# NET_SPEF must be sign-off's extraction of NET_ODB, here the base variant's
# (signoff run ... -D variant=base --out build/signoff/base-timing).
UNIT_PICTURE_STAGE ?= 3_place
UNIT_PICTURE_ODB   ?= build/flow/results/ihp-sg13g2/glaze_brx/base/$(UNIT_PICTURE_STAGE).odb
NET_ODB  ?= build/flow/results/ihp-sg13g2/glaze_brx/base/6_final.odb
NET_SPEF ?= build/signoff/base-timing/parasitics/slow_1p08V_125C.spef
NET_WORK ?= build/net_correlation

.PHONY: unit-picture net-correlation

unit-picture:
	PICTURE_ODB=$(UNIT_PICTURE_ODB) PICTURE_PNG=doc/images/glaze_brx_units_$(UNIT_PICTURE_STAGE).png \
	QT_QPA_PLATFORM=offscreen \
	  openroad -threads 1 -no_init -exit flow/scripts/unit_picture.tcl

net-correlation:
	mkdir -p $(NET_WORK)
	NET_ODB=$(NET_ODB) NET_SPEF=$(NET_SPEF) NET_WORK=$(NET_WORK) NET_CSV=runs/readback_nets.csv \
	  openroad -threads 2 -no_init -exit flow/scripts/net_correlation.tcl > $(NET_WORK)/net_correlation.log 2>&1 \
	  || { tail -20 $(NET_WORK)/net_correlation.log; exit 1; }
	cat $(NET_WORK)/rc_correlation.txt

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
