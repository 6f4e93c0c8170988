# ==============================================================================
# func.sdc
# Functional mode constraints for sign-off
# ==============================================================================

set brx_mode func
source flow/constraints/budgets.sdc
source flow/constraints/clocks.sdc

# Functional mode holds scan shift off and lets the clock gates and reset
# synchronizers work normally.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes each flop's reset from its synchronizer, not the pin.
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/environment.sdc
source /opt/signoff/sdc.tcl
source flow/constraints/rx_ports.sdc
source flow/constraints/cfg_ports.sdc
source flow/constraints/test_ports.sdc
source flow/constraints/memories.sdc
source flow/constraints/crossings.sdc
