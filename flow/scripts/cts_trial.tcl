# ==============================================================================
# cts_trial.tcl
# Trial clock tree on the placed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set report_dir $::env(REPORTS_DIR)

source [file join [file dirname [info script]] memory_clock.tcl]
memory_clock_detach

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set taps [memory_clock_attach rx_clk 0.6 500.0]
detailed_placement
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc flop_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set rx_arrivals [flop_arrivals rx_clk]
set cfg_arrivals [flop_arrivals cfg_clk]
set summary [open $report_dir/cts_trial.rpt w]
puts $summary "Trial clock tree, arrivals at the slow corner in ns\n"
puts $summary [format "%-28s %8s %8s %8s" "sinks" "min" "mean" "max"]
puts $summary [format "%-28s %8.3f %8.3f %8.3f" "rx_clk flops ([llength $rx_arrivals])" \
  [tcl::mathfunc::min {*}$rx_arrivals] [mean $rx_arrivals] [tcl::mathfunc::max {*}$rx_arrivals]]
puts $summary [format "%-28s %8.3f %8.3f %8.3f" "cfg_clk flops ([llength $cfg_arrivals])" \
  [tcl::mathfunc::min {*}$cfg_arrivals] [mean $cfg_arrivals] [tcl::mathfunc::max {*}$cfg_arrivals]]
puts $summary ""
foreach tap $taps {
  lassign $tap name net
  set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  puts $summary [format "%-28s %8.3f  lead %.3f  tap %s" $name $arrival [expr {[mean $rx_arrivals] - $arrival}] $net]
}

# Memory input hold by corner
set memory_cells [get_cells -hierarchical -filter "ref_name == [[[lindex [lindex $::memory_clock_roots 0] 0] getMaster] getName]"]
set memory_inputs [get_pins -of_objects $memory_cells -filter "direction == input"]
puts $summary ""
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_checks -path_delay min -to $memory_inputs -corner $corner -format end -group_path_count 1000
  set text [sta::redirect_string_end]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {(-?\d+\.\d+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks]} {
    set negative [llength [lsearch -all -inline -regexp $slacks {^-}]]
    puts $summary [format "memory input hold, %-5s worst %7.3f ns, %d of %d endpoints negative" \
      $corner [tcl::mathfunc::min {*}$slacks] $negative [llength $slacks]]
  } else {
    puts $summary "memory input hold, $corner: no path reported"
  }
  set detail [open $report_dir/cts_trial_memory_hold_$corner.rpt w]
  puts $detail $text
  close $detail
}
close $summary

report_clock_skew > $report_dir/cts_trial_skew.rpt
orfs_write_db $::env(RESULTS_DIR)/4_cts_trial.odb
puts [exec cat $report_dir/cts_trial.rpt]
