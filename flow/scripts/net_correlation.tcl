# ==============================================================================
# net_correlation.tcl
# Global-route parasitics against sign-off extraction
# ==============================================================================

# openroad -no_init -exit flow/scripts/net_correlation.tcl, from the project's
# root with NET_ODB, NET_SPEF, NET_WORK and NET_CSV set.

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Each net's capacitance in fF (ground and coupling) and the sum of its
# resistors in ohm, as a dict keyed by the net's name without escapes
proc spef_totals {file} {
  set channel [open $file]
  fconfigure $channel -buffersize 1000000
  set cap_unit 1.0
  set res_unit 1.0
  set section none
  while {[gets $channel line] >= 0} {
    if {$section eq "map" && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
      set names(*$index) $name
      continue
    }
    if {[string index $line 0] eq "*"} {
      set fields [split $line]
      switch -- [lindex $fields 0] {
        *C_UNIT {
          set scale [dict get {PF 1e3 FF 1.0} [lindex $fields 2]]
          set cap_unit [expr {[lindex $fields 1] * $scale}]
        }
        *R_UNIT {
          set scale [dict get {OHM 1.0 KOHM 1e3} [lindex $fields 2]]
          set res_unit [expr {[lindex $fields 1] * $scale}]
        }
        *NAME_MAP { set section map }
        *D_NET {
          set net [lindex $fields 1]
          if {[info exists names($net)]} { set net $names($net) }
          set net [string map {\\ {}} $net]
          set cap($net) 0.0
          set res($net) 0.0
          set section none
        }
        *CAP { set section cap }
        *RES { set section res }
        default { set section none }
      }
      continue
    }
    set fields [split [string trim $line]]
    if {$section eq "cap"} {
      set cap($net) [expr {$cap($net) + [lindex $fields end]}]
    } elseif {$section eq "res"} {
      set res($net) [expr {$res($net) + [lindex $fields 3]}]
    }
  }
  close $channel
  set totals {}
  foreach net [array names cap] {
    dict set totals $net [list [expr {$cap($net) * $cap_unit}] [expr {$res($net) * $res_unit}]]
  }
  return $totals
}

# Total capacitance in fF and load count from report_net
proc net_load {net} {
  sta::redirect_string_begin
  set failed [catch {report_net -digits 6 [get_full_name $net]} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> low high
  regexp {Number of loads:\s+(\d+)} $text -> loads
  set total [expr {$high eq "" ? $low : max($low, $high)}]
  return [list [expr {$total * 1e3}] $loads]
}

# Least squares through the origin, by the normal equations
proc least_squares {rows values} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} { set normal($i,$j) 0.0 }
  }
  foreach row $rows value $values {
    for {set i 0} {$i < $size} {incr i} {
      set a [lindex $row $i]
      for {set j 0} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + $a * [lindex $row $j]}]
      }
      set normal($i,$size) [expr {$normal($i,$size) + $a * $value}]
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k $i} {$k < $size} {incr k} {
      if {abs($normal($k,$i)) > abs($normal($pivot,$i))} { set pivot $k }
    }
    for {set j 0} {$j <= $size} {incr j} {
      set swap $normal($i,$j)
      set normal($i,$j) $normal($pivot,$j)
      set normal($pivot,$j) $swap
    }
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} continue
      set factor [expr {$normal($k,$i) / $normal($i,$i)}]
      for {set j $i} {$j <= $size} {incr j} {
        set normal($k,$j) [expr {$normal($k,$j) - $factor * $normal($i,$j)}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {$normal($i,$size) / $normal($i,$i)}]
  }
  return $solution
}

# The clock pin of the register that launches a path
proc launch_clock {start} {
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
}

# A copied path timed again with the parasitics now loaded: its slack, the
# launch clock arrival and the arrival at each pin
proc retime {path} {
  lassign $path points end_pin
  set clock_pin [launch_clock [lindex $points 0 0]]
  set through {}
  foreach point [lrange $points 0 end-1] {
    lassign $point pin edge
    lappend through -${edge}_through $pin
  }
  set path_end [lindex [find_timing_paths -path_delay max -from $clock_pin {*}$through -to $end_pin] 0]
  set arrivals {}
  foreach point [get_property $path_end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return [list [get_property $path_end slack] [get_property $clock_pin arrival_max_rise] $arrivals]
}

# 10th, 50th and 90th percentiles
proc spread {ratios} {
  set sorted [lsort -real $ratios]
  set last [expr {[llength $sorted] - 1}]
  lmap fraction {0.1 0.5 0.9} {
    format %.3f [lindex $sorted [expr {round($fraction * $last)}]]
  }
}

# ------------------------------------------------------------------------------
# Design and sign-off extraction
# ------------------------------------------------------------------------------

set work $::env(NET_WORK)
file mkdir $work

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(NET_ODB)

if {![grt::have_routes]} {
  error "$::env(NET_ODB) holds no global route to estimate from"
}

# The SDC measures port budgets from the clock arrivals, so the extraction
# is read first, as in sign-off.
read_spef $::env(NET_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

puts "signoff extraction"
report_worst_slack -max -digits 3
report_tns -digits 3

# ------------------------------------------------------------------------------
# Readback and read select paths
# ------------------------------------------------------------------------------

set net_count [expr {[info exists ::env(NET_COUNT)] ? $::env(NET_COUNT) : 50}]
set select_registers [get_cells {
  u_core.u_equalizer.read_select*
  u_core.u_equalizer.request_select*
  u_core.u_equalizer.group_index*
}]
set path_ends [find_timing_paths -path_delay max -from $select_registers \
  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]

# Path objects do not outlive the next timing query, so each path is copied
# out as pins, edges and arrivals first.
set chosen {}
set paths {}
foreach path_end $path_ends {
  set points {}
  foreach point [get_property $path_end points] {
    set edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
    lappend points [list [get_property $point pin] $edge [get_property $point arrival]]
  }
  lappend paths [list $points [get_property $path_end endpoint] [get_property $path_end slack]]
}

for {set path_id 0} {$path_id < [llength $paths]} {incr path_id} {
  if {[dict size $chosen] >= $net_count} break
  lassign [lindex $paths $path_id] points end_pin slack
  set arrival [get_property [launch_clock [lindex $points 0 0]] arrival_max_rise]

  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    lassign [lindex $points $i] pin edge pin_arrival
    lassign [lindex $points [expr {$i + 1}]] load load_edge load_arrival
    if {[get_property $pin direction] ne "output"} {
      set arrival $pin_arrival
      continue
    }
    set net_object [get_nets -of_objects $pin]
    set net [get_full_name $net_object]
    if {[dict exists $chosen $net] || [dict size $chosen] >= $net_count} continue
    set delay [expr {$load_arrival - $arrival}]
    set slew [get_property $load slew_max_$load_edge]
    lassign [net_load $net_object] cap fanout
    dict set chosen $net [dict create object $net_object path $path_id \
      driver $pin load $load edge $load_edge slack $slack fanout $fanout \
      signoff [list $cap $delay $slew]]
  }
}
if {[dict size $chosen] == 0} {
  error "no setup path starts at the equalizer's select registers"
}
puts "chose [dict size $chosen] nets on [llength $paths] paths"

# ------------------------------------------------------------------------------
# Estimator probes
# ------------------------------------------------------------------------------

# Each probe gives one layer 1 kohm/um and 1 pF/um and every other layer a
# negligible value, so the probe's SPEF holds, for each net, the estimator's
# own length on that layer. The via probe counts vias in the same way.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cuts {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
set probed_layers {Metal2 Metal3 Metal4 Metal5}

foreach probe [concat $probed_layers vias] {
  foreach layer $layers {
    set value [expr {$layer eq $probe ? 1.0 : 1e-10}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach cut $cuts {
    set_layer_rc -via $cut -resistance [expr {$probe eq "vias" ? 1.0 : 1e-10}]
  }
  estimate_parasitics -global_routing -spef_file $work/probe_$probe.spef
}

set_wire_rc -signal -resistance 1.0 -capacitance 1.0
estimate_parasitics -placement -spef_file $work/probe_placement.spef

# ------------------------------------------------------------------------------
# Flow estimate
# ------------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -global_routing -spef_file $work/estimate.spef

puts "global-route estimate"
report_worst_slack -max -digits 3
report_tns -digits 3

set used_paths [lsort -integer -unique [lmap facts [dict values $chosen] { dict get $facts path }]]
foreach path_id $used_paths {
  dict set retimed $path_id [retime [lindex $paths $path_id]]
}

dict for {net facts} $chosen {
  lassign [dict get $retimed [dict get $facts path]] slack input_arrival arrivals
  set driver [dict get $facts driver]
  set load [dict get $facts load]
  set driver_cell [get_cells -of_objects $driver]
  foreach input [get_pins -of_objects $driver_cell -filter "direction == input"] {
    set name [get_full_name $input]
    if {[dict exists $arrivals $name]} { set input_arrival [dict get $arrivals $name] }
  }
  set delay [expr {[dict get $arrivals [get_full_name $load]] - $input_arrival}]
  set slew [get_property $load slew_max_[dict get $facts edge]]
  set cap [lindex [net_load [dict get $facts object]] 0]
  dict set chosen $net estimate [list $cap $delay $slew]
  dict set chosen $net cell [get_property $driver_cell ref_name]
}

# ------------------------------------------------------------------------------
# Lengths
# ------------------------------------------------------------------------------

report_wire_length -net [lmap facts [dict values $chosen] { dict get $facts object }] -detailed_route \
  -file $work/routed_length.csv
set routed {}
set channel [open $work/routed_length.csv]
gets $channel
while {[gets $channel line] >= 0} {
  dict set routed [string map {\\ {}} [lindex $line 1]] [lindex $line 2]
}
close $channel

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Parasitics by net
# ------------------------------------------------------------------------------

set signoff [spef_totals $::env(NET_SPEF)]
set estimate [spef_totals $work/estimate.spef]
foreach probe [concat $probed_layers vias placement] {
  set probes($probe) [spef_totals $work/probe_$probe.spef]
}

# ------------------------------------------------------------------------------
# Table of the chosen nets
# ------------------------------------------------------------------------------

set csv [open $::env(NET_CSV) w]
puts $csv "# Generated by flow/scripts/net_correlation.tcl (make net-correlation) from\
  [file tail [file dirname $::env(NET_ODB)]]/[file tail $::env(NET_ODB)] and\
  [file tail $::env(NET_SPEF)] at the slow corner in the functional mode.\
  Nets on the worst setup paths from the equalizer's select registers in order of slack."
puts $csv "net,driver_cell,fanout,routed_um,hpwl_um,slack_ns,cap_grt_ff,cap_signoff_ff,res_grt_ohm,res_signoff_ohm,delay_grt_ns,delay_signoff_ns,slew_grt_ns,slew_signoff_ns"
dict for {net facts} $chosen {
  set box [[sta::sta_to_db_net [dict get $facts object]] getTermBBox]
  set hpwl [expr {double([$box dx] + [$box dy]) / $micron}]
  lassign [dict get $facts estimate] cap_grt delay_grt slew_grt
  lassign [dict get $facts signoff] cap_signoff delay_signoff slew_signoff
  set res_grt [lindex [dict get $estimate $net] 1]
  set res_signoff [lindex [dict get $signoff $net] 1]
  set length [expr {[dict exists $routed $net] ? [dict get $routed $net] : 0}]
  puts $csv [join [list $net [dict get $facts cell] [dict get $facts fanout] \
    [format %.1f $length] [format %.1f $hpwl] [format %.3f [dict get $facts slack]] \
    [format %.1f $cap_grt] [format %.1f $cap_signoff] \
    [format %.0f $res_grt] [format %.0f $res_signoff] \
    [format %.3f $delay_grt] [format %.3f $delay_signoff] \
    [format %.3f $slew_grt] [format %.3f $slew_signoff]] ,]
}
close $csv

# ------------------------------------------------------------------------------
# Correlation over all routed signal nets
# ------------------------------------------------------------------------------

set names {}
set cap_rows {}
set res_rows {}
set cap_signoff {}
set res_signoff {}
set cap_estimate {}
set res_estimate {}
set placement_rows {}

# Probe values are in fF and ohm at 1 pF/um and 1 kohm/um. The estimator's
# resistive length differs a little from its capacitive one, so each has its
# own row. Nets with less than a micrometre of estimated wire are left out.
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ne "SIGNAL"} continue
  set net [string map {\\ {}} [$db_net getName]]
  set known [expr {[dict exists $estimate $net] && [dict exists $signoff $net]}]
  foreach probe [array names probes] {
    if {![dict exists $probes($probe) $net]} { set known 0 }
  }
  if {!$known} continue
  set lengths [lmap layer $probed_layers { expr {[lindex [dict get $probes($layer) $net] 0] * 1e-3} }]
  if {[tcl::mathop::+ {*}$lengths] < 1.0} continue

  set res_lengths [lmap layer $probed_layers { expr {[lindex [dict get $probes($layer) $net] 1] * 1e-3} }]
  set vias [expr {round([lindex [dict get $probes(vias) $net] 1] * 1e-3)}]
  lappend cap_rows $lengths
  lappend res_rows [concat $res_lengths $vias]
  lappend placement_rows [list [expr {[lindex [dict get $probes(placement) $net] 0] * 1e-3}]]
  lassign [dict get $estimate $net] cap res
  lappend cap_estimate $cap
  lappend res_estimate $res
  lassign [dict get $signoff $net] cap res
  lappend cap_signoff $cap
  lappend res_signoff $res
  lappend names $net
}

# Nets of 50 fF and more set the timing of the select paths. The estimate
# gives short nets the length of their global-route cells, so a fit over all
# nets lowers Metal2 for them alone.
set long_names {}
set long_cap_rows {}
set long_res_rows {}
set long_placement_rows {}
set long_cap_signoff {}
set long_res_signoff {}
set long_cap_estimate {}
set long_res_estimate {}
foreach net $names cap_row $cap_rows res_row $res_rows placement_row $placement_rows \
    cap $cap_signoff res $res_signoff estimate_cap $cap_estimate estimate_res $res_estimate {
  if {$estimate_cap < 50.0} continue
  lappend long_names $net
  lappend long_cap_rows $cap_row
  lappend long_res_rows $res_row
  lappend long_placement_rows $placement_row
  lappend long_cap_signoff $cap
  lappend long_res_signoff $res
  lappend long_cap_estimate $estimate_cap
  lappend long_res_estimate $estimate_res
}

set cap_flow [least_squares $cap_rows $cap_estimate]
set res_flow [least_squares $res_rows $res_estimate]
set cap_all [least_squares $cap_rows $cap_signoff]
set res_all [least_squares $res_rows $res_signoff]
set cap_long [least_squares $long_cap_rows $long_cap_signoff]
set res_long [least_squares $long_res_rows $long_res_signoff]
set wire_cap [least_squares $long_placement_rows $long_cap_signoff]
set wire_res [least_squares $long_placement_rows $long_res_signoff]

# ------------------------------------------------------------------------------
# Estimate with the values of the long nets
# ------------------------------------------------------------------------------

foreach layer $probed_layers c $cap_long r [lrange $res_long 0 end-1] {
  set_layer_rc -layer $layer -resistance [expr {$r * 1e-3}] -capacitance [expr {$c * 1e-3}]
}
foreach cut {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $cut -resistance [expr {[lindex $res_long end] * 1e-3}]
}
estimate_parasitics -global_routing -spef_file $work/fitted.spef

puts "global-route estimate with the fitted values"
report_worst_slack -max -digits 3
report_tns -digits 3

foreach path_id $used_paths {
  dict set fitted $path_id [retime [lindex $paths $path_id]]
}
set fitted_totals [spef_totals $work/fitted.spef]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $work/rc_correlation.txt w]
puts $report "[llength $cap_rows] routed signal nets, [llength $long_cap_rows] of them\
  estimated at 50 fF or more, against [file tail $::env(NET_SPEF)]"

puts $report ""
puts $report [format "%-14s %9s %9s %7s %9s %7s" "Capacitance" flow "all nets" ratio "50 fF up" ratio]
puts $report [format "%-14s %9s %9s %7s %9s %7s" "" fF/um fF/um "" fF/um ""]
foreach layer $probed_layers flow $cap_flow all $cap_all long $cap_long {
  puts $report [format "%-14s %9.4f %9.4f %7.3f %9.4f %7.3f" $layer \
    $flow $all [expr {$all / $flow}] $long [expr {$long / $flow}]]
}

puts $report ""
puts $report [format "%-14s %9s %9s %7s %9s %7s" "Resistance" flow "all nets" ratio "50 fF up" ratio]
puts $report [format "%-14s %9s %9s %7s %9s %7s" "" ohm/um ohm/um "" ohm/um ""]
foreach layer [list {*}$probed_layers "per via"] flow $res_flow all $res_all long $res_long {
  puts $report [format "%-14s %9.4f %9.4f %7.3f %9.4f %7.3f" $layer \
    $flow $all [expr {$all / $flow}] $long [expr {$long / $flow}]]
}

set cap_ratios [lmap a $cap_signoff b $cap_estimate { expr {$a / $b} }]
set res_ratios [lmap a $res_signoff b $res_estimate { expr {$a / $b} }]
set long_ratios [lmap a $long_cap_signoff b $long_cap_estimate { expr {$a / $b} }]
set long_res_ratios [lmap a $long_res_signoff b $long_res_estimate { expr {$a / $b} }]
set fitted_ratios [lmap net $long_names a $long_cap_signoff r $long_res_signoff {
  lassign [dict get $fitted_totals $net] cap res
  list [expr {$a / $cap}] [expr {$r / $res}]
}]

puts $report ""
puts $report [format "%-42s %7s %7s %7s %7s" "Extraction over flow estimate, per net" p10 median p90 sums]
puts $report [format "%-42s %7s %7s %7s %7.3f" "Capacitance, all nets" {*}[spread $cap_ratios] \
  [expr {[tcl::mathop::+ {*}$cap_signoff] / [tcl::mathop::+ {*}$cap_estimate]}]]
puts $report [format "%-42s %7s %7s %7s %7.3f" "Resistance, all nets" {*}[spread $res_ratios] \
  [expr {[tcl::mathop::+ {*}$res_signoff] / [tcl::mathop::+ {*}$res_estimate]}]]
puts $report [format "%-42s %7s %7s %7s %7.3f" "Capacitance, 50 fF and up" {*}[spread $long_ratios] \
  [expr {[tcl::mathop::+ {*}$long_cap_signoff] / [tcl::mathop::+ {*}$long_cap_estimate]}]]
puts $report [format "%-42s %7s %7s %7s %7.3f" "Resistance, 50 fF and up" {*}[spread $long_res_ratios] \
  [expr {[tcl::mathop::+ {*}$long_res_signoff] / [tcl::mathop::+ {*}$long_res_estimate]}]]
puts $report [format "%-42s %7s %7s %7s" "Capacitance, 50 fF and up, fitted values" \
  {*}[spread [lmap ratio $fitted_ratios { lindex $ratio 0 }]]]
puts $report [format "%-42s %7s %7s %7s" "Resistance, 50 fF and up, fitted values" \
  {*}[spread [lmap ratio $fitted_ratios { lindex $ratio 1 }]]]

puts $report ""
puts $report [format "%-56s %8s %8s %8s" "Slack of the chosen paths (ns)" extract flow fitted]
foreach path_id $used_paths {
  lassign [lindex $paths $path_id] points end_pin slack
  set name "[get_full_name [lindex $points 0 0]] to [get_full_name $end_pin]"
  regsub -all {u_core\.u_equalizer\.|\$_[A-Z0-9_]+} $name {} name
  puts $report [format "%-56s %8.3f %8.3f %8.3f" $name $slack \
    [lindex [dict get $retimed $path_id] 0] [lindex [dict get $fitted $path_id] 0]]
}

puts $report ""
puts $report "Values of the nets of 50 fF and up, in the units of setRC.tcl (kohm/um, pF/um, kohm per via)"
foreach layer $probed_layers c $cap_long r [lrange $res_long 0 end-1] {
  puts $report [format "set_layer_rc -layer %s -resistance %.4E -capacitance %.4E" \
    $layer [expr {$r * 1e-3}] [expr {$c * 1e-3}]]
}
foreach cut {Via1 Via2 Via3 Via4} {
  puts $report [format "set_layer_rc -via %s -resistance %.4E" $cut [expr {[lindex $res_long end] * 1e-3}]]
}
puts $report [format "set_wire_rc -signal -resistance %.4E -capacitance %.4E" \
  [expr {[lindex $wire_res 0] * 1e-3}] [expr {[lindex $wire_cap 0] * 1e-3}]]
close $report

set channel [open $work/rc_correlation.txt]
puts [read $channel]
close $channel
