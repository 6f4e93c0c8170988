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
-include flow/abutment.mk
-include flow/row_timing.mk
-include flow/spares.mk
-include flow/revision.mk
-include flow/antenna.mk

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Layout picture for the README
# ----------------------------------------------------------------------------

PICTURE_STAGE   ?= 6_final
PICTURE_VARIANT ?= base
PICTURE_PNG     ?= doc/images/glaze_brx_$(PICTURE_STAGE).png

picture:
	PICTURE_ODB=build/flow/results/ihp-sg13g2/glaze_brx/$(PICTURE_VARIANT)/$(PICTURE_STAGE).odb \
	PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/picture.tcl

# Placement by RTL unit, and the readback nets' parasitics against sign-off.
# NET_SPEF must be sign-off's extraction of NET_ODB, here the base variant's
# (signoff run ... -D variant=base --out build/signoff/base-timing).
UNIT_PICTURE_STAGE ?= 3_place
UNIT_PICTURE_ODB   ?= build/flow/results/ihp-sg13g2/glaze_brx/base/$(UNIT_PICTURE_STAGE).odb
NET_ODB  ?= build/flow/results/ihp-sg13g2/glaze_brx/base/6_final.odb
NET_SPEF ?= build/signoff/base-timing/parasitics/slow_1p08V_125C.spef
NET_WORK ?= build/net_correlation

.PHONY: unit-picture net-correlation path-picture endpoint-paths

unit-picture:
	PICTURE_ODB=$(UNIT_PICTURE_ODB) PICTURE_PNG=doc/images/glaze_brx_units_$(UNIT_PICTURE_STAGE).png \
	QT_QPA_PLATFORM=offscreen \
	  openroad -threads 1 -no_init -exit flow/scripts/unit_picture.tcl

# The thinnest setup paths of the final database on its placement, from
# sign-off's slow extraction (build/signoff/glaze_brx after make signoff).
# PATH_PINS holds the start and end pin of each path, in pairs.
PATH_VARIANT ?= eco
PATH_ODB     ?= build/flow/results/ihp-sg13g2/glaze_brx/$(PATH_VARIANT)/6_final.odb
PATH_SPEF    ?= build/signoff/glaze_brx/parasitics/slow_1p08V_125C.spef
PATH_PINS    ?= u_responder.access_addr\\[0\\]$$_DFF_P_/CLK u_responder.rsp_rdata\\[15\\]$$_SDFF_PN0_/D \
                u_core.u_equalizer.multiply_channel$$_DFF_P_/CLK u_core.u_equalizer.group_pick\\[4\\]$$_DFFE_PN0P_/D
PATH_WORK    ?= build/paths

path-picture:
	mkdir -p $(PATH_WORK)
	PICTURE_ODB=$(PATH_ODB) PICTURE_SPEF=$(PATH_SPEF) PICTURE_PATHS='$(PATH_PINS)' \
	PICTURE_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
	PICTURE_REPORT=$(PATH_WORK)/thin_paths.txt PICTURE_PNG=doc/images/glaze_brx_thin_paths.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads 2 -no_init -exit flow/scripts/path_picture.tcl > $(PATH_WORK)/path_picture.log 2>&1 \
	  || { tail -20 $(PATH_WORK)/path_picture.log; exit 1; }
	PICTURE_ODB=$(PATH_ODB) PICTURE_REPORT=$(PATH_WORK)/thin_paths.txt \
	  openroad -python -no_init -exit flow/scripts/path_wires.py > $(PATH_WORK)/path_wires.log 2>&1 \
	  || { tail -20 $(PATH_WORK)/path_wires.log; exit 1; }
	cat $(PATH_WORK)/thin_paths.txt $(PATH_WORK)/thin_paths.txt.wires

# The worst setup and hold path to the data pin of each register of
# ENDPOINT_REGISTERS, at the slow corner, on a named final database with
# sign-off's slow extraction of it. Release 1.4's new paths were read on
# its revision database (variant revision of make signoff of 48577dc) with
# ENDPOINT_SPEF=build/signoff/glaze_brx_revision/parasitics/slow_1p08V_125C.spef.
ENDPOINT_VARIANT   ?= eco
ENDPOINT_ODB       ?= build/flow/results/ihp-sg13g2/glaze_brx/$(ENDPOINT_VARIANT)/6_final.odb
ENDPOINT_SPEF      ?= build/signoff/glaze_brx/parasitics/slow_1p08V_125C.spef
ENDPOINT_REGISTERS ?= u_responder.rsp_rdata[8] u_responder.rsp_rdata[9]
ENDPOINT_WORK      ?= build/endpoints/$(ENDPOINT_VARIANT)


endpoint-paths:
	mkdir -p $(ENDPOINT_WORK)
	test -f $(ENDPOINT_ODB) -a -f $(ENDPOINT_SPEF) || { echo "endpoint paths: no $(ENDPOINT_ODB) or $(ENDPOINT_SPEF)"; exit 1; }
	ENDPOINT_ODB=$(ENDPOINT_ODB) ENDPOINT_SPEF=$(ENDPOINT_SPEF) ENDPOINT_REGISTERS='$(ENDPOINT_REGISTERS)' \
	ENDPOINT_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
	ENDPOINT_REPORT=$(ENDPOINT_WORK)/paths.txt \
	  openroad -threads 2 -no_init -exit flow/scripts/endpoint_paths.tcl > $(ENDPOINT_WORK)/paths.log 2>&1 \
	  || { tail -20 $(ENDPOINT_WORK)/paths.log; exit 1; }
	grep -q '^endpoint paths: .* registers written' $(ENDPOINT_WORK)/paths.log
	cat $(ENDPOINT_WORK)/paths.txt

net-correlation:
	mkdir -p $(NET_WORK)
	NET_ODB=$(NET_ODB) NET_SPEF=$(NET_SPEF) NET_WORK=$(NET_WORK) NET_CSV=runs/readback_nets.csv \
	  openroad -threads 2 -no_init -exit flow/scripts/net_correlation.tcl > $(NET_WORK)/net_correlation.log 2>&1 \
	  || { tail -20 $(NET_WORK)/net_correlation.log; exit 1; }
	cat $(NET_WORK)/rc_correlation.txt

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Workload power by RTL unit and kind, and register loads against clock
# edges, from a sign-off run's power check (make signoff leaves it in
# build/signoff/glaze_brx).
POWER_SIGNOFF ?= build/signoff/glaze_brx
POWER_WORK    ?= build/power
BREAKDOWN_RUN  = BREAKDOWN_ODB=$(POWER_SIGNOFF)/layout/final.odb \
	BREAKDOWN_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl

.PHONY: power-breakdown power-breakdown-bad power-stage

power-breakdown:
	mkdir -p $(POWER_WORK)
	$(BREAKDOWN_RUN) BREAKDOWN_POWER=$(POWER_SIGNOFF)/power/instances.tsv BREAKDOWN_OUT=$(POWER_WORK)/breakdown.txt \
	  openroad -python -no_init -exit flow/scripts/power_breakdown.py > $(POWER_WORK)/breakdown.log 2>&1 \
	  || { tail -20 $(POWER_WORK)/breakdown.log; exit 1; }
	grep -q "^BREAKDOWN PASS" $(POWER_WORK)/breakdown.log
	sed -n '/^TOTAL/,/^Register groups/p' $(POWER_WORK)/breakdown.txt

# The same on a table with one register renamed: it must stop on it.
power-breakdown-bad:
	mkdir -p $(POWER_WORK)
	python3 tests/cases/power_table_bad.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_WORK)/instances_bad.tsv
	! $(BREAKDOWN_RUN) BREAKDOWN_POWER=$(POWER_WORK)/instances_bad.tsv BREAKDOWN_OUT=$(POWER_WORK)/breakdown_bad.txt \
	  openroad -python -no_init -exit flow/scripts/power_breakdown.py > $(POWER_WORK)/breakdown_bad.log 2>&1
	grep "instances of the power table are not in the database" $(POWER_WORK)/breakdown_bad.log

# Workload power of an earlier database (a tree or routed one), with the
# activity of a sign-off run, to judge a change before routing:
# make power-stage POWER_ODB=... POWER_NAME=...
POWER_NAME ?= stage
power-stage:
	mkdir -p $(POWER_WORK)
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	POWER_OUT=$(POWER_WORK)/$(POWER_NAME).tsv \
	  openroad -threads 2 -no_init -exit flow/scripts/power_stage.tcl > $(POWER_WORK)/$(POWER_NAME).log 2>&1 \
	  || { tail -20 $(POWER_WORK)/$(POWER_NAME).log; exit 1; }
	grep "^POWER" $(POWER_WORK)/$(POWER_NAME).log
	BREAKDOWN_ODB=$(POWER_ODB) BREAKDOWN_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	BREAKDOWN_POWER=$(POWER_WORK)/$(POWER_NAME).tsv BREAKDOWN_OUT=$(POWER_WORK)/$(POWER_NAME)_breakdown.txt \
	  openroad -python -no_init -exit flow/scripts/power_breakdown.py > $(POWER_WORK)/$(POWER_NAME)_breakdown.log 2>&1 \
	  || { tail -20 $(POWER_WORK)/$(POWER_NAME)_breakdown.log; exit 1; }
	sed -n '/^TOTAL/,/^By unit/p' $(POWER_WORK)/$(POWER_NAME)_breakdown.txt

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
