# ==============================================================================
# spare_wired_gate.tcl
# Test case: two spare gates of cluster g23 wired in
# ==============================================================================

# Run by check_spares.tcl as SPARE_PREPARE on the database in memory. The
# NOR2 and the MUX2 each take one nearby signal net and feed each other, so
# both have a load. The select of the MUX2 stays on its tie net.
set block [ord::get_db_block]
set nor [$block findInst spare_g23_nor0]
set mux [$block findInst spare_g23_mux]

# Nearest two nets driven by logic, not by the spares' own scan buffers
lassign [$nor getLocation] origin_x origin_y
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare|scan)_} [$inst getName]] || ![[$inst getMaster] isCore]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $origin_x) + abs($y - $origin_y)}] $net]
  }
}
set candidates [lsort -integer -index 0 $candidates]
set first_net [lindex $candidates 0 1]
set second_net [lindex $candidates 1 1]
if {$first_net eq "" || $second_net eq "" || $first_net eq $second_net} {
  error "no two signal nets near spare_g23_nor0"
}

# Rewire
$nor setDoNotTouch 0
$mux setDoNotTouch 0
set nor_out [odb::dbNet_create $block spare_g23_nor0_test_net]
set mux_out [odb::dbNet_create $block spare_g23_mux_test_net]
foreach {inst pin net} [list $nor A $first_net $nor B $mux_out $nor Y $nor_out \
                             $mux A0 $second_net $mux A1 $nor_out $mux X $mux_out] {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
puts "test case: spare_g23_nor0/A on [$first_net getName], spare_g23_mux/A0 on [$second_net getName]"
