# ==============================================================================
# floorplan_wrong_layers.mk
# Bad flow settings case: signals allowed up to TopMetal2
# ==============================================================================

# Read by check_floorplan.tcl as CHECK_CONFIG. The check must fail on
# "signal routing layers".
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export FASTROUTE_TCL     = $(FLOW_DIR)/scripts/fastroute.tcl
