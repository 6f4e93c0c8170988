# ==============================================================================
# glaze_brx.sdc
# Flow constraints, functional timing with test pins free
# ==============================================================================

set brx_mode func
source flow/constraints/budgets.sdc
source flow/constraints/clocks.sdc

# scan_en and test_mode carry no case analysis here, so the flow sees shift
# paths as well and repairs their hold.

source flow/constraints/environment.sdc
source /opt/signoff/sdc.tcl
source flow/constraints/rx_ports.sdc
source flow/constraints/cfg_ports.sdc
source flow/constraints/test_ports.sdc
source flow/constraints/memories.sdc
source flow/constraints/crossings.sdc
