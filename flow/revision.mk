# ==============================================================================
# revision.mk
# Metal revision of release 1.3 in spare cells
# ==============================================================================

# The changed nets are routed on Metal2 and Metal3. access_addr[1], whose
# old wire runs on Metal4 and Metal5, keeps that wire and gains a branch,
# so Via3 and above stay as they are. Routed again in full on Metal2 and
# Metal3, it took setup at rsp_rdata[9] to -0.016 ns.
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
	$(REVISION_ORFS) run

# The start database may belong to another build folder, so the stamps
# hold a hash of that database itself.
REVISION_STAMP = python3 scripts/stage_stamp.py --orfs '$(REVISION_ORFS_ARGS)' \
	--stamps $(FLOW_WORK)/stamps/$(REVISION_VARIANT) \
	--folder $(REVISION_RESULTS) --folder $(REVISION_LOGS) --folder $(REVISION_REPORTS) \
	--setting REVISION_THREADS=$(REVISION_THREADS) --setting REVISION_LAYER=$(REVISION_LAYER) \
	--database $(REVISION_ODB)

.PHONY: revision revision-connect revision-route revision-splice revision-fill
.PHONY: revision-finish revision-final-views revision-gds revision-id-read-bad revision-picture

revision: revision-gds

# ------------------------------------------------------------------------------
# Spare gates, routing and splice
# ------------------------------------------------------------------------------

revision-connect:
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
# The change in effect
# ------------------------------------------------------------------------------

# The revision's cases on release 1.3's final netlist, and release 1.3's
# cases on the revision's final netlist: each gate simulation must fail at
# the ID read and nowhere else, while each synthesized netlist passes.
REVISION_JOBS ?= 4

revision-id-read-bad:
	signoff run signoff/glaze_brx_revision.toml -j $(REVISION_JOBS) --only gatesim \
	  -D variant=$(REVISION_BASE) --out build/signoff/revision-cases-on-release > /dev/null || true
	python3 scripts/id_read_bad.py build/signoff/revision-cases-on-release/report.json 42520110 42520210
	signoff run signoff/glaze_brx.toml -j $(REVISION_JOBS) --only gatesim \
	  -D variant=$(REVISION_VARIANT) --out build/signoff/release-cases-on-revision > /dev/null || true
	python3 scripts/id_read_bad.py build/signoff/release-cases-on-revision/report.json 42520210 42520110

# ------------------------------------------------------------------------------
# Layout picture for the README
# ------------------------------------------------------------------------------

revision-picture:
	PICTURE_ODB=$(REVISION_RESULTS)/6_final.odb PICTURE_USED=eco/used_spares.txt \
	PICTURE_NETS=$(REVISION_RESULTS)/6_revision_nets.txt PICTURE_PNG=doc/images/glaze_brx_revision_6_final.png \
	QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit flow/scripts/revision_picture.tcl
