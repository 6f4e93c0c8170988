# ==============================================================================
# eco.mk
# Post-route ECO stage of the glaze_brx macro
# ==============================================================================

ECO_ODB         ?= $(FLOW_WORK)/results/ihp-sg13g2/glaze_brx/base/6_final.odb
ECO_VARIANT     ?= eco
ECO_THREADS     ?= 4
ECO_HOLD_MARGIN ?= 0.05
ECO_SETUP       ?= 0

ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/glaze_brx/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/glaze_brx/$(ECO_VARIANT)
ECO_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/glaze_brx/$(ECO_VARIANT)

ECO_ORFS_ARGS = -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(ECO_THREADS)

ECO_ORFS = $(MAKE) --no-print-directory $(ECO_ORFS_ARGS)

ECO_STEP_RUN = ECO_ODB=$(abspath $(ECO_ODB)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP=$(ECO_SETUP) \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl

# ECO_ODB may belong to another build folder, so the ECO's stamps hold a
# hash of that database itself.
ECO_STAMP = python3 scripts/stage_stamp.py --orfs '$(ECO_ORFS_ARGS)' \
	--stamps $(FLOW_WORK)/stamps/$(ECO_VARIANT) \
	--folder $(ECO_RESULTS) --folder $(ECO_LOGS) --folder $(ECO_REPORTS) \
	--setting ECO_THREADS=$(ECO_THREADS) --setting ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) --setting ECO_SETUP=$(ECO_SETUP) \
	--database $(ECO_ODB)

.PHONY: eco eco-before eco-repair eco-route eco-fill eco-finish eco-final-views eco-gds

eco: eco-gds

# ------------------------------------------------------------------------------
# Repair, route and fill
# ------------------------------------------------------------------------------

# Each step saves its database and has a stamp, so a failed or edited step
# restarts from the one before it.
eco-before:
	$(ECO_STAMP) run eco-before -- env ECO_STEP=before $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_0_before

eco-repair: eco-before
	$(ECO_STAMP) run eco-repair -- env ECO_STEP=repair $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_1_repair

eco-route: eco-repair
	$(ECO_STAMP) run eco-route -- env ECO_STEP=route $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_2_route

eco-fill: eco-route
	$(ECO_STAMP) run eco-fill -- env ECO_STEP=fill $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_3_fill

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The final report stops at ODB-1111 on the L-shaped die after it has written
# 6_final.odb, as in the base variant, so its status is ignored. The stamp
# check has removed the old database, which catches a report that fails
# earlier.
eco-finish: eco-fill
	$(ECO_STAMP) run eco-finish -- bash -c '$(ECO_ORFS) do-6_report; test -f $(ECO_RESULTS)/6_final.odb && cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc'

eco-final-views: eco-finish
	$(ECO_STAMP) run eco-final-views -- env RESULTS_DIR=$(ECO_RESULTS) openroad -threads $(ECO_THREADS) -no_init -exit flow/scripts/final_views.tcl

eco-gds: eco-final-views
	$(ECO_STAMP) run eco-gds -- $(ECO_ORFS) do-gds

# ------------------------------------------------------------------------------
# Memory pins
# ------------------------------------------------------------------------------

# The constraints and the tree stage hold the memory pins to their limits in
# the main flow, so the ECO's repair step must find no memory pin to buffer.
# The bad case is the two lines of release 1.3's ECO, which buffered nine
# memory inputs.
ECO_MEMORY_LOG ?= $(ECO_LOGS)/6_eco_1_repair.log

.PHONY: check-memory-buffers check-memory-buffers-bad

check-memory-buffers:
	grep '^ECO memory \(inputs\|outputs\) buffered:' $(ECO_MEMORY_LOG)
	test "$$(grep -c '^ECO memory \(inputs\|outputs\) buffered: 0 *$$' $(ECO_MEMORY_LOG))" -eq 2

check-memory-buffers-bad:
	! $(MAKE) --no-print-directory check-memory-buffers ECO_MEMORY_LOG=tests/cases/eco_memory_buffered.txt
