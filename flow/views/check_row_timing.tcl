# ==============================================================================
# check_row_timing.tcl
# Chained paths between abutted instances of the row
# ==============================================================================

# Inputs by environment: ROW_CORNER, ROW_EARLY_LIB, ROW_LATE_LIB, ROW_NETLIST
# (written by row_netlist.py from the same models)

set corner $::env(ROW_CORNER)
set label  [lindex [split $corner _] 0]

proc give_up {message} {
  global corner
  puts "ROW TIMING FAIL $corner $message"
  exit 1
}

foreach path [list $::env(ROW_EARLY_LIB) $::env(ROW_LATE_LIB) $::env(ROW_NETLIST)] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# ------------------------------------------------------------------------------
# Models and row
# ------------------------------------------------------------------------------

# The early model serves the min paths and the late one the max paths. Each
# file must add exactly the library of its own side and corner, to catch a
# swapped or foreign model.
set loaded 0
foreach {side min_max model} [list early min $::env(ROW_EARLY_LIB) late max $::env(ROW_LATE_LIB)] {
  if {[catch {read_liberty -$min_max $model} message]} {
    give_up "$side model $model does not load: $message"
  }
  incr loaded
  set library glaze_brx_${corner}_$side
  if {[llength [get_libs -quiet *]] != $loaded || [llength [get_libs -quiet $library]] != 1} {
    give_up "$model does not hold the library $library"
  }
  puts "model $min_max $library from $model"
}

if {[catch {read_verilog $::env(ROW_NETLIST)} message] || [catch {link_design glaze_brx_row} message]} {
  give_up "row netlist does not link: $message"
}
set instance_count 6
set cells [get_cells -quiet *]
if {[llength $cells] != $instance_count} {
  give_up "row has [llength $cells] instances, not $instance_count"
}
foreach cell $cells {
  if {[get_property $cell ref_name] ne "glaze_brx" || [$cell liberty_cell] eq "NULL"} {
    give_up "[get_full_name $cell] is not linked to the glaze_brx model"
  }
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set brx_mode func
source flow/constraints/budgets.sdc
source flow/constraints/clocks.sdc

# Every uncertainty of the macro's own constraints grows by the clock skew
# allowed between instances of the row.
set row_skew 0.1
set sdc_file [open flow/constraints/clocks.sdc]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set uncertainty {}
foreach line $sdc_lines {
  if {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks\s+(\w+)\]\s*$} $line -> check value clock]} {
    set value [expr {$value + $row_skew}]
    set_clock_uncertainty -$check $value [get_clocks $clock]
    dict set uncertainty $clock $check $value
  }
}
foreach clock {rx_clk cfg_clk} {
  if {![dict exists $uncertainty $clock setup] || ![dict exists $uncertainty $clock hold]} {
    give_up "clocks.sdc gives no setup and hold uncertainty for $clock"
  }
  puts [format "clock %-8s period %7.3f ns  uncertainty setup %.3f hold %.3f ns, row skew %.3f ns included" \
    $clock [get_property [get_clocks $clock] period] \
    [dict get $uncertainty $clock setup] [dict get $uncertainty $clock hold] $row_skew]
}

set_clock_groups -asynchronous -group [get_clocks rx_clk] -group [get_clocks cfg_clk]

# The clocks are propagated over the bare top nets and reach the six clock
# pins at time 0. They are not left ideal, because OpenSTA then takes the
# clock to arrive at a macro's inner registers and shifts launch and capture
# by the model's clock tree paths, which the model's arcs already contain.
set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

# Clock arrival at every instance
sta::find_timing
foreach clock {rx_clk cfg_clk} {
  foreach pin [get_pins */$clock] {
    foreach property {arrival_max_rise arrival_min_rise} {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival] || abs($arrival) > 1e-6} {
        give_up "[get_full_name $pin] has $clock arrival $arrival, not 0"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Chained paths
# ------------------------------------------------------------------------------

# Chained bits of each class on one instance
set classes {
  timestamp rx_clk  w_ts   24
  request   cfg_clk w_req_ 45
  response  cfg_clk w_rsp_ 34
}

set failures 0
set worst ""
foreach {check min_max} {setup max hold min} {
  foreach {class clock prefix width} $classes {
    set endpoints {}
    for {set k 1} {$k < $instance_count} {incr k} {
      foreach pin [get_pins -quiet u$k/${prefix}*] {
        lappend endpoints [get_full_name $pin]
      }
    }
    set expected [expr {($instance_count - 1) * $width}]
    if {[llength $endpoints] != $expected} {
      give_up "$class has [llength $endpoints] chained inputs, not $expected"
    }

    set path_ends [find_timing_paths -to [get_pins $endpoints] -path_delay $min_max \
      -group_path_count [llength $endpoints] -endpoint_path_count 1]
    set timed {}
    set failing 0
    set class_worst ""
    foreach path_end $path_ends {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set startpoint [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]]
      set slack [get_property $path_end slack]
      set clocks [list [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]]]
      if {![regexp {^u(\d+)/w_(.+)$} $endpoint -> k port]
          || $startpoint ne "u[expr {$k - 1}]/e_$port" || $clocks ne [list $clock $clock]} {
        puts "FAIL $label $check $class unexpected path $startpoint -> $endpoint on $clocks"
        incr failures
        continue
      }
      dict set timed $endpoint 1
      if {$slack < 0} {
        incr failing
      }
      if {$class_worst eq "" || $slack < [lindex $class_worst 0]} {
        set class_worst [list $slack "u[expr {$k - 1}]->u$k" "e_$port" "w_$port"]
      }
    }

    set missing [lmap endpoint $endpoints {
      if {[dict exists $timed $endpoint]} continue
      set endpoint
    }]
    if {[llength $missing] > 0} {
      puts "FAIL $label $check $class [llength $missing] chained inputs without a path, first [lindex $missing 0]"
      incr failures
    }
    if {$class_worst eq ""} {
      puts "FAIL $label $check $class no chained path found"
      incr failures
      continue
    }

    lassign $class_worst slack pair from to
    set verdict [expr {$failing == 0 && [llength $missing] == 0 ? "PASS" : "FAIL"}]
    if {$failing > 0} {
      incr failures
    }
    puts [format "CLASS %-4s %-5s %-9s  %-6s %-15s -> %-15s  slack %7.3f  paths %3d  failing %3d  %s" \
      $label $check $class $pair $from $to $slack [dict size $timed] $failing $verdict]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $check $class $pair $from $to]
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$worst ne ""} {
  lassign $worst slack check class pair from to
  puts [format "WORST %-4s %-5s %-9s  %-6s %-15s -> %-15s  slack %7.3f" $label $check $class $pair $from $to $slack]
}
if {$failures > 0 || $worst eq ""} {
  puts "ROW TIMING FAIL $corner, $failures found"
  exit 1
}
puts "ROW TIMING PASS $corner"
