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
# Cone check: stands in for the rtl check on the registers of its pending row
# ----------------------------------------------------------------------------

# The final netlist's D cones of CONE_REGISTERS against the tree stage's
# netlist, on which the rtl check proves every register (signoff/pending).
CONE_REFERENCE ?= build/flow/results/ihp-sg13g2/glaze_brx/base/4_cts.odb
CONE_CHECKED   ?= build/flow/results/ihp-sg13g2/glaze_brx/eco/6_final.odb
CONE_REGISTERS ?= u_byte_path0.u_store.erasure[*]
CONE_WORK      ?= build/cone
CONE_RUN = python3 scripts/check_cone.py --reference $(CONE_REFERENCE) --checked $(CONE_CHECKED) \
	--registers '$(CONE_REGISTERS)'

.PHONY: check-cone check-cone-bad

check-cone:
	mkdir -p $(CONE_WORK)
	$(CONE_RUN) --work $(CONE_WORK)/good > $(CONE_WORK)/good.log 2>&1 || { tail -20 $(CONE_WORK)/good.log; exit 1; }
	tail -3 $(CONE_WORK)/good.log
	@grep -q '^CONE PASS' $(CONE_WORK)/good.log

# The same check with the gate at the first register's D pin changed into
# another function: it must fail on an unproven cone, not on a crash.
check-cone-bad:
	mkdir -p $(CONE_WORK)
	! $(CONE_RUN) --work $(CONE_WORK)/bad --bad > $(CONE_WORK)/bad.log 2>&1
	tail -4 $(CONE_WORK)/bad.log
	@grep -q '^bad case: ' $(CONE_WORK)/bad.log
	@grep -q '^CONE FAIL: [0-9]* of [0-9]* .equiv cells unproven' $(CONE_WORK)/bad.log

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
