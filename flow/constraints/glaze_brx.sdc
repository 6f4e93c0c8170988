# ==============================================================================
# glaze_brx.sdc
# Flow constraints, functional timing with test pins free
# ==============================================================================

set brx_mode func
source flow/constraints/budgets.sdc
source flow/constraints/clocks.sdc

# scan_en carries no case analysis here, so the flow sees shift paths as
# well and repairs their hold.

# test_mode is held at 0 because it only selects the reset pins in place of
# their synchronizers. That path is timed at 40 ns in the shift mode, and at
# the functional period it would only draw repair buffers into the resets.
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/environment.sdc
source /opt/signoff/sdc.tcl
source flow/constraints/rx_ports.sdc
source flow/constraints/cfg_ports.sdc
source flow/constraints/test_ports.sdc
source flow/constraints/memories.sdc
source flow/constraints/crossings.sdc

# scan_en holds one value in each sign-off mode, so its own setup and
# recovery paths are never timed there. The flow drops them and keeps their
# hold checks, so repair builds no fast tree for a static pin.
set_false_path -setup -from [brx_ports input {scan_en}]
