# ==============================================================================
# report_stage.tcl
# Cell, area and timing summary of a stage's database
# ==============================================================================

# REPORT_STAGE names the database and its SDC: 3_place or 4_1_cts.
set stage $::env(REPORT_STAGE)
set sdc [dict get {3_place 3_place.sdc 4_1_cts 4_cts.sdc} $stage]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]

# Cells by kind
set counts [dict create cells 0 buffers 0 ties 0 flops 0 scan_flops 0 clock_gates 0 memories 0]
set area [dict create cells 0.0 memories 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    dict incr counts memories
    dict set area memories [expr {[dict get $area memories] + $size}]
    continue
  }
  dict incr counts cells
  dict set area cells [expr {[dict get $area cells] + $size}]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} { dict incr counts buffers }
  if {[string match sg13g2_tie* $name]} { dict incr counts ties }
  if {[$master findMTerm SCE] ne "NULL"} { dict incr counts scan_flops }
  if {[$master findMTerm GCLK] ne "NULL"} { dict incr counts clock_gates }
}

puts $report "$stage summary\n"
puts $report [format "%-32s %10d" "standard cells" [dict get $counts cells]]
puts $report [format "%-32s %10d" "  without buffers" [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
puts $report [format "%-32s %10d" "  without buffers and ties" [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $report [format "%-32s %10d" "buffers and delay cells" [dict get $counts buffers]]
puts $report [format "%-32s %10d" "tie cells" [dict get $counts ties]]
puts $report [format "%-32s %10d" "scan flops" [dict get $counts scan_flops]]
puts $report [format "%-32s %10d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "%-32s %10d" "memories" [dict get $counts memories]]
puts $report [format "%-32s %10.0f um2" "standard cell area" [dict get $area cells]]
puts $report [format "%-32s %10.0f um2" "memory area" [dict get $area memories]]

# Timing by corner
puts $report "\nSlow corner, placement parasitics\n"
foreach clock {rx_clk cfg_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
  if {[llength $paths]} {
    puts $report [format "%-32s %10.3f ns" "$clock worst setup slack" [get_property [lindex $paths 0] slack]]
  }
}
puts $report [format "%-32s %10.3f ns" "WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-32s %10.3f ns" "TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -corner $corner]
  if {[llength $paths]} {
    puts $report [format "%-32s %10.3f ns" "worst hold slack, $corner" [get_property [lindex $paths 0] slack]]
  }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/${stage}_worst_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins} -digits 3 > $::env(REPORTS_DIR)/${stage}_worst_paths.rpt
puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.rpt]
