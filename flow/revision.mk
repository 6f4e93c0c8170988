# ==============================================================================
# revision.mk
# Metal revision of a final database in spare cells
# ==============================================================================

# A metal-only change on a frozen final database: the change list
# (REVISION_CHANGE, a Tcl file that flow/scripts/revision.tcl sources) wires
# spare gates by query, the changed nets are routed in a scratch database on
# Metal2 to REVISION_LAYER and spliced back, and fill, final report and GDS
# follow as variant REVISION_VARIANT. A touched net that only gains loads and
# whose old wire runs above REVISION_LAYER keeps that wire and gains a branch.
# make signoff does not run these stages: release 1.4, the one revision made
# with them, is built by make signoff of its own commit, 48577dc.
# tests/cases/revision_change_1_4.tcl is its change list; on release 1.3's
# final database it gives release 1.4's change again.
REVISION_CHANGE  ?=
REVISION_BASE    ?= eco
REVISION_ODB     ?= $(FLOW_WORK)/results/ihp-sg13g2/glaze_brx/$(REVISION_BASE)/6_final.odb
REVISION_VARIANT ?= revision
REVISION_THREADS ?= 4
REVISION_LAYER   ?= Metal3

REVISION_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/glaze_brx/$(REVISION_VARIANT)
REVISION_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/glaze_brx/$(REVISION_VARIANT)
REVISION_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/glaze_brx/$(REVISION_VARIANT)

REVISION_ORFS_ARGS = -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(REVISION_VARIANT) \
	NUM_CORES=$(REVISION_THREADS)

REVISION_ORFS = $(MAKE) --no-print-directory $(REVISION_ORFS_ARGS)

REVISION_RUN = REVISION_ODB=$(abspath $(REVISION_ODB)) REVISION_TOP_LAYER=$(REVISION_LAYER) \
	REVISION_CHANGE=$(abspath $(REVISION_CHANGE)) $(REVISION_ORFS) run

# The start database may belong to another build folder, so the stamps
# hold a hash of that database itself, and of the change list.
REVISION_STAMP = python3 scripts/stage_stamp.py --orfs '$(REVISION_ORFS_ARGS)' \
	--stamps $(FLOW_WORK)/stamps/$(REVISION_VARIANT) \
	--folder $(REVISION_RESULTS) --folder $(REVISION_LOGS) --folder $(REVISION_REPORTS) \
	--setting REVISION_THREADS=$(REVISION_THREADS) --setting REVISION_LAYER=$(REVISION_LAYER) \
	--database $(REVISION_ODB) --database $(REVISION_CHANGE)

.PHONY: revision revision-connect revision-route revision-splice revision-fill
.PHONY: revision-finish revision-final-views revision-gds revision-picture

revision: revision-gds

# ------------------------------------------------------------------------------
# Spare gates, routing and splice
# ------------------------------------------------------------------------------

revision-connect:
	test -n "$(REVISION_CHANGE)" -a -f "$(REVISION_CHANGE)" || { echo "revision: REVISION_CHANGE must name a change list"; exit 1; }
	$(REVISION_STAMP) run revision-connect -- env REVISION_STEP=connect $(REVISION_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/revision.tcl RUN_LOG_NAME_STEM=6_revision_1_connect

revision-route: revision-connect
	$(REVISION_STAMP) run revision-route -- env REVISION_STEP=route $(REVISION_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/revision_route.py RUN_LOG_NAME_STEM=6_revision_2_scratch

revision-splice: revision-route
	$(REVISION_STAMP) run revision-splice -- env REVISION_STEP=splice $(REVISION_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/revision_route.py RUN_LOG_NAME_STEM=6_revision_3_splice

revision-fill: revision-splice
	$(REVISION_STAMP) run revision-fill -- env REVISION_STEP=fill $(REVISION_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/revision.tcl RUN_LOG_NAME_STEM=6_revision_4_fill

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# As in the ECO, the final report stops at ODB-1111 after it has written
# 6_final.odb, so its status is ignored and the stamp check catches a
# report that fails earlier.
revision-finish: revision-fill
	$(REVISION_STAMP) run revision-finish -- bash -c '$(REVISION_ORFS) do-6_report; test -f $(REVISION_RESULTS)/6_final.odb && cp $(REVISION_RESULTS)/6_1_fill.sdc $(REVISION_RESULTS)/6_final.sdc'

revision-final-views: revision-finish
	$(REVISION_STAMP) run revision-final-views -- env RESULTS_DIR=$(REVISION_RESULTS) \
	  openroad -threads $(REVISION_THREADS) -no_init -exit flow/scripts/final_views.tcl

revision-gds: revision-final-views
	$(REVISION_STAMP) run revision-gds -- $(REVISION_ORFS) do-gds

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

# The used spares are those that the connect step listed.
REVISION_PICTURE ?= doc/images/glaze_brx_$(REVISION_VARIANT)_6_final.png

revision-picture:
	PICTURE_ODB=$(REVISION_RESULTS)/6_final.odb PICTURE_USED=$(REVISION_RESULTS)/6_revision_spares.txt \
	PICTURE_NETS=$(REVISION_RESULTS)/6_revision_nets.txt PICTURE_PNG=$(REVISION_PICTURE) \
	QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit flow/scripts/revision_picture.tcl
