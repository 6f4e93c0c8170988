# ==============================================================================
# scan_capture_gate_open.tcl
# Bad case: chosen clock gates open in capture
# ==============================================================================

# Sourced by the capture table script after the gates are chosen. Each
# chosen gate's SCE moves to a tie-high cell, as if it still carried
# test_mode, so its flops load on the enable-low capture and that capture
# must fail.
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set index 0
foreach gate $capture_gates {
  set tie [odb::dbInst_create $block $tie_master "capture_open_tie_$index"]
  set high [odb::dbNet_create $block "capture_open_$index"]
  [$tie findITerm L_HI] connect $high
  set scan_enable [$gate findITerm SCE]
  $scan_enable disconnect
  $scan_enable connect $high
  puts "bad case: [$gate getName] SCE tied high"
  incr index
}
