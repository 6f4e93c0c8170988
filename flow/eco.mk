# ==============================================================================
# eco.mk
# Post-route ECO stage of the glaze_brx macro
# ==============================================================================

ECO_ODB         ?= $(FLOW_WORK)/results/ihp-sg13g2/glaze_brx/base/6_final.odb
ECO_VARIANT     ?= eco
ECO_THREADS     ?= 4
ECO_HOLD_MARGIN ?= 0.05

ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/glaze_brx/$(ECO_VARIANT)
ECO_SDCS    = $(wildcard flow/constraints/*.sdc)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(ECO_THREADS)

ECO_STEP_RUN = ECO_ODB=$(abspath $(ECO_ODB)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl

.PHONY: eco eco-before eco-repair eco-route eco-fill

eco: $(ECO_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Repair, route and fill
# ------------------------------------------------------------------------------

# Each step saves its database, so a failed or edited step restarts from the
# one before it. eco-before, eco-repair, eco-route and eco-fill force a step
# after the script has changed, since the databases do not depend on it.
$(ECO_RESULTS)/6_eco_before.spef.slow: $(ECO_ODB) $(ECO_SDCS)
	ECO_STEP=before $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_0_before

$(ECO_RESULTS)/6_eco_1_repair.odb: $(ECO_RESULTS)/6_eco_before.spef.slow
	ECO_STEP=repair $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_1_repair

$(ECO_RESULTS)/6_eco_2_route.odb: $(ECO_RESULTS)/6_eco_1_repair.odb
	ECO_STEP=route $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_2_route

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_eco_2_route.odb
	ECO_STEP=fill $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_3_fill

eco-before:
	ECO_STEP=before $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_0_before

eco-repair:
	ECO_STEP=repair $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_1_repair

eco-route:
	ECO_STEP=route $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_2_route

eco-fill:
	ECO_STEP=fill $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=6_eco_3_fill

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The final report stops at ODB-1111 on the L-shaped die after it has written
# 6_final.odb, as in the base variant, so its status is ignored and the old
# database removed first to catch a report that fails earlier.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $@
	-$(ECO_ORFS) do-6_report
	test -f $@
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.odb
	RESULTS_DIR=$(ECO_RESULTS) openroad -threads $(ECO_THREADS) -no_init -exit flow/scripts/final_views.tcl

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds
