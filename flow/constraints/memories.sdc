# ==============================================================================
# memories.sdc
# Two-cycle read path from the SRAMs
# ==============================================================================

set memories [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]
if {[llength $memories] != 4} {
  error "expected 4 SRAM macros, found [llength $memories]"
}
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]

# The SRAM clock-to-output at the slow corner is 5.1 ns, so read data is
# captured two rx_clk cycles after the read. brx_sram asserts that no access
# follows a read, so A_DOUT is stable through both cycles.
set_multicycle_path -setup 2 -through $memory_outputs
# Hold stays on the launching edge for the two-cycle read.
set_multicycle_path -hold 1 -through $memory_outputs

# Memory pin limits
# The memories' Liberty puts the 64 fF limit of A_DOUT on the bus and not on
# its pins, so neither the timer nor repair sees it. Each output pin is held
# here to that limit less the flow's 20% capacitance margin, the figure at
# which the post-route ECO buffers a memory output. Repair then aims 20%
# lower again, which leaves room for the routed wire.
set_max_capacitance 0.0512 $memory_outputs
