# ==============================================================================
# flow.mk
# Physical design targets for the glaze_brx macro
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 8
DESIGN_JSON  ?= $(CURDIR)/design.json

ORFS_ARGS = -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES)

ORFS = $(MAKE) --no-print-directory $(ORFS_ARGS)

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/glaze_brx/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/glaze_brx/$(FLOW_VARIANT)
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/glaze_brx/$(FLOW_VARIANT)

STAMP = python3 scripts/stage_stamp.py --orfs '$(ORFS_ARGS)' \
	--stamps $(FLOW_WORK)/stamps/$(FLOW_VARIANT) \
	--folder $(FLOW_RESULTS) --folder $(FLOW_LOGS) --folder $(FLOW_REPORTS) \
	--setting NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts grt floorplan-again place-again route finish final-views gds
.PHONY: cts-trial place-report cts-report ci-place check-floorplan check-floorplan-bad

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A stage runs when the hash of its inputs differs from its stamp, and then
# clears the results of every later stage. Otherwise its results are touched
# in order, so ORFS, which compares file dates, finds them up to date.
synth:
	$(STAMP) run synth -- $(ORFS) synth

floorplan: synth
	$(STAMP) run floorplan -- $(ORFS) floorplan

place: floorplan
	$(STAMP) run place -- $(ORFS) place

cts: place
	$(STAMP) run cts -- $(ORFS) cts

# Global route alone, to judge a run before detailed routing
grt: cts
	$(STAMP) run grt -- $(ORFS) grt

route: grt
	$(STAMP) run route -- $(ORFS) route

# The flow's final report stops before it writes the DEF (see
# final_views.tcl), so its status is ignored and the final SDC copied here.
# The final database is then written out and the GDS merged from it.
finish: route
	$(STAMP) run finish -- bash -c '$(ORFS) finish; test -f $(FLOW_RESULTS)/6_final.odb && $(ORFS) do-6_final.sdc'

final-views: finish
	$(STAMP) run final-views -- env RESULTS_DIR=$(FLOW_RESULTS) openroad -no_init -exit flow/scripts/final_views.tcl

gds: final-views
	$(STAMP) run gds -- $(ORFS) do-gds

# Forced reruns, for a change that the stamps do not cover
floorplan-again: synth
	$(STAMP) forget floorplan
	$(STAMP) run floorplan -- $(ORFS) floorplan

place-again: floorplan
	$(STAMP) forget place
	$(STAMP) run place -- $(ORFS) place

# ------------------------------------------------------------------------------
# Trial clock tree
# ------------------------------------------------------------------------------

# Builds a tree on the placed database and reports insertion delay and
# memory input hold, without touching the flow's own CTS stage.
cts-trial: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_trial.tcl RUN_LOG_NAME_STEM=cts_trial

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

CI_SDCS = glaze_brx func shift

# Through placement, then every mode's SDC against the placed database:
# check_setup, names that match nothing, macro legality and supplies.
ci-place: place
	set -e; for sdc in $(CI_SDCS); do \
	  CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=flow/constraints/$$sdc.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$sdc; \
	done

check-floorplan:
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The floorplan check on its two bad cases: a sample pin moved to the north
# edge and settings that route signals up to TopMetal2. Both runs must fail.
check-floorplan-bad:
	! CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk \
	  CHECK_PREPARE=$(CURDIR)/tests/cases/floorplan_wrong_side.tcl \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_wrong_side
	! CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=tests/cases/floorplan_wrong_layers.mk \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_wrong_layers

# Cell counts, area and timing of the placed database and of the tree.
place-report: place
	REPORT_STAGE=3_place $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=place_report

cts-report: cts
	REPORT_STAGE=4_1_cts $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=cts_report
