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
