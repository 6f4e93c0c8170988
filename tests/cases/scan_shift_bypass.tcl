# ==============================================================================
# scan_shift_bypass.tcl
# Bad case: chain 3 skips one flop
# ==============================================================================

# Sourced by the scan netlist script after the chains are traced. Flop 100
# of chain 3 takes the scan input of flop 99, so the netlist's chain 3 is one
# flop shorter than the traced length and the shift must fail on it.
set bypassed [lindex [dict get $chains 3] 99]
set follower [lindex [dict get $chains 3] 100]
set feed [[$bypassed findITerm SCD] getNet]
set scan_data [$follower findITerm SCD]
$scan_data disconnect
$scan_data connect $feed
puts "bad case: [$bypassed getName] bypassed in chain 3"
