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

# Data transitions
# Repair holds every pin to 15% of the rx_clk period, 1.05 ns, where the
# slow corner's Liberty allows 2.51 ns. A weak cell on a long net passed the
# flow's own estimate and read 3.18 ns once extracted (the clock gate
# enables of the third routed database), so the limit stays well clear of
# the Liberty one. A tenth of the period kept repair_design busy for over
# half an hour after placement. The sign-off modes keep the Liberty limits.
set_max_transition [expr {0.15 * $rx_period}] [current_design]
