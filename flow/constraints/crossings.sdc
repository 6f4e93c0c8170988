# ==============================================================================
# crossings.sdc
# cfg_clk and rx_clk handshake bounds
# ==============================================================================

# The register port crosses with a four-phase handshake. The request and
# acknowledge levels each pass a brx_sync, and the request fields and the
# response data are held while the other side samples them. One rx_clk period
# is less than the two destination cycles that a level takes through its
# synchronizer, so held data always settles before the level that qualifies it.
set crossing_bound 6.975
set cfg_registers [all_registers -clock cfg_clk]
set rx_registers  [all_registers -clock rx_clk]

# Request level and request fields, cfg_clk registers to rx_clk. The bound
# replaces the unrelated-clock setup check.
set_max_delay -ignore_clock_latency $crossing_bound -from $cfg_registers -to [get_clocks rx_clk]
# No hold check between asynchronous clocks, the synchronizer takes any arrival.
set_false_path -hold -from $cfg_registers -to [get_clocks rx_clk]

# Acknowledge level and response data, rx_clk registers to cfg_clk. The bound
# replaces the unrelated-clock setup check.
set_max_delay -ignore_clock_latency $crossing_bound -from $rx_registers -to [get_clocks cfg_clk]
# No hold check between asynchronous clocks, the synchronizer takes any arrival.
set_false_path -hold -from $rx_registers -to [get_clocks cfg_clk]
