# ==============================================================================
# pre_grt.tcl
# Global-route stage settings
# ==============================================================================

# Timing repair on global-route parasitics works on the worst tenth of the
# violating endpoints. On netlist 06f3107 the repair over all 438 endpoints
# held the worst slack at -0.516 ns from its 68th iteration to its 2,330th,
# lowering only the total, and then stopped the stage with DRT-9419 after a
# legalization inside the repair (run record "Fifth routing, netlist
# 06f3107"). The worst path is always repaired, whatever the percentage.
set ::env(TNS_END_PERCENT) 10
puts "pre_grt.tcl: timing repair on the worst $::env(TNS_END_PERCENT)% of violating endpoints"
