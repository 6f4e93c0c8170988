# ==============================================================================
# clocks.sdc
# Clocks and their uncertainty
# ==============================================================================

# rx_clk
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 0.21 [get_clocks rx_clk]
set_clock_uncertainty -hold  0.05 [get_clocks rx_clk]

# cfg_clk
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6  [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks cfg_clk]
