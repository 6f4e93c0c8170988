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

# scan_en and test_mode hold one value in each sign-off mode, so their own
# setup and recovery paths are never timed there. The flow drops them and
# keeps their hold checks, so repair builds no fast trees for static pins.
set_false_path -setup -from [brx_ports input {scan_en test_mode}]
