# ==============================================================================
# crossings.sdc
# cfg_clk and rx_clk handshake bounds
# ==============================================================================

# The register port crosses with a four-phase handshake. The request and
# acknowledge levels each pass a brx_sync, and the request fields and the
# response data are held while the other side samples them. One rx_clk period
# is less than the two destination cycles that a level takes through its
# synchronizer, so held data always settles before the level that qualifies it.
# The exceptions name clocks, not registers, because scan replacement in the
# flow swaps every flop and would leave a register list empty.
set crossing_bound 6.975

# Request level and request fields, cfg_clk to rx_clk. The bound replaces the
# unrelated-clock setup check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to [get_clocks rx_clk]
# No hold check between asynchronous clocks, the synchronizer takes any arrival.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks rx_clk]

# Acknowledge level and response data, rx_clk to cfg_clk. The bound replaces
# the unrelated-clock setup check. With scan_en and test_mode free in the
# flow, it also bounds their paths into cfg_clk flops.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks rx_clk] -to [get_clocks cfg_clk]
# No hold check between asynchronous clocks, the synchronizer takes any arrival.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks cfg_clk]
