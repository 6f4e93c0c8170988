# ==============================================================================
# shift.sdc
# Scan shift mode constraints for sign-off
# ==============================================================================

set brx_mode shift
source flow/constraints/budgets.sdc
source flow/constraints/clocks.sdc

# Shift mode selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode forces the clock gates open and takes resets from the pins.
set_case_analysis 1 [get_ports test_mode]

source flow/constraints/environment.sdc
source /opt/signoff/sdc.tcl
source flow/constraints/rx_ports.sdc
source flow/constraints/cfg_ports.sdc
source flow/constraints/test_ports.sdc
source flow/constraints/memories.sdc
source flow/constraints/crossings.sdc
