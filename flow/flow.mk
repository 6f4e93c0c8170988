# ==============================================================================
# flow.mk
# Physical design targets for the glaze_brx macro
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 8
DESIGN_JSON  ?= $(CURDIR)/design.json

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES)

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/glaze_brx/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/glaze_brx/$(FLOW_VARIANT)
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/glaze_brx/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts-trial ci-place flow-clean

# Each stage starts from the database that the stage before it saved, and
# ORFS reruns a stage only when its inputs are newer than its result.
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
