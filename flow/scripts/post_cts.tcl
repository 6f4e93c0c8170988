# ==============================================================================
# post_cts.tcl
# Constraints on the built tree, then timing repair
# ==============================================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again once the tree exists. ORFS has dropped SDC_FILE by now, hence
# the flow's own variable.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
