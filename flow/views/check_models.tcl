# ==============================================================================
# check_models.tcl
# Early and late Liberty models against the flat macro
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_CORNER, VIEWS_SPEF, VIEWS_SDC (the
# SDC that the models were written with), VIEWS_EARLY_LIB and VIEWS_LATE_LIB
# (the models under test) and VIEWS_WORK (a scratch folder).

set corner $::env(VIEWS_CORNER)
set sram_corner [string map {m40C m55C} $corner]
set std_lib  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
set model_libs [dict create early $::env(VIEWS_EARLY_LIB) late $::env(VIEWS_LATE_LIB)]
foreach path [list $std_lib $sram_lib $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) {*}[dict values $model_libs]] {
  if {![file readable $path]} {
    puts "MODELS FAIL $corner cannot read $path"
    exit 1
  }
}

proc give_up {message} {
  global corner
  puts "MODELS FAIL $corner $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Model arcs
# ------------------------------------------------------------------------------

# The reader knows the groups that write_timing_model writes. Inside a pin
# every line must be understood, so an arc of a new kind stops the check
# instead of passing unread. The library's nominal voltage and temperature
# must be those of the corner, to catch a model of another corner.
proc read_model {model_lib} {
  global corner
  set arcs {}
  set capacitance {}
  set nominal {}
  set stack {}
  set number 0
  set model_file [open $model_lib]
  while {[gets $model_file line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    set inside_pin [expr {[lsearch $stack pin] >= 0}]
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $text -> group argument]} {
      lappend stack $group
      set argument [string trim $argument "\" "]
      switch -- $group {
        pin {
          set pin $argument
        }
        timing {
          set arc [dict create pin $pin related "" type "" tables {}]
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
          if {[lindex $stack end-1] ne "timing"} {
            give_up "[file tail $model_lib] line $number: table $group outside a timing group"
          }
          set table [dict create index {} values {}]
        }
        default {
          if {$inside_pin} {
            give_up "[file tail $model_lib] line $number: unknown group $group in pin $pin"
          }
        }
      }
    } elseif {$text eq "\}"} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      switch -- $group {
        timing {
          lappend arcs $arc
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint {
          dict set arc tables $group $table
        }
      }
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $text -> name value]} {
      if {[lindex $stack end] eq "timing"} {
        switch -- $name {
          related_pin { dict set arc related $value }
          timing_type { dict set arc type $value }
          timing_sense {}
          default { give_up "[file tail $model_lib] line $number: unknown timing attribute $name" }
        }
      } elseif {[lindex $stack end] eq "pin" && $name eq "capacitance"} {
        dict set capacitance $pin $value
      } elseif {[lindex $stack end] eq "library" && $name in {nom_voltage nom_temperature}} {
        dict set nominal $name $value
      } elseif {$inside_pin && $name ni {direction capacitance clock}} {
        give_up "[file tail $model_lib] line $number: unknown pin attribute $name"
      }
    } elseif {[regexp {^(index_1|index_2|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $text -> name list]} {
      if {$name eq "index_2"} {
        give_up "[file tail $model_lib] line $number: two-axis table in pin $pin"
      }
      if {$inside_pin} {
        dict set table [expr {$name eq "index_1" ? "index" : "values"}] [split [string map {" " ""} $list] ,]
      }
    } elseif {$inside_pin} {
      give_up "[file tail $model_lib] line $number: unparsed '$text'"
    }
  }
  close $model_file
  if {[llength $arcs] == 0} {
    give_up "no arcs in $model_lib"
  }

  if {![regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts decimals minus degrees]} {
    give_up "no voltage and temperature in the corner name"
  }
  set voltage [expr {double("$volts.$decimals")}]
  set temperature [expr {($minus eq "m" ? -1 : 1) * [scan $degrees %d]}]
  if {![dict exists $nominal nom_voltage] || abs([dict get $nominal nom_voltage] - $voltage) > 1e-6
      || ![dict exists $nominal nom_temperature] || abs([dict get $nominal nom_temperature] - $temperature) > 1e-6} {
    give_up "[file tail $model_lib] is characterized at $nominal, not at $voltage V and $temperature C"
  }
  return [dict create arcs $arcs capacitance $capacitance]
}

set models {}
dict for {side model_lib} $model_libs {
  dict set models $side [read_model $model_lib]
}

# ------------------------------------------------------------------------------
# Flat design
# ------------------------------------------------------------------------------

read_liberty $std_lib
read_liberty $sram_lib
read_db $::env(VIEWS_ODB)

# Port delays and derates are left out, as write_timing_model sets them
# aside too. The check sets its own port delays below.
set sdc_in [open $::env(VIEWS_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set sdc_loads {}
foreach statement [split [string map {"\\\n" " "} $sdc_text] "\n"] {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $statement -> load port]} {
    dict set sdc_loads $port $load
    lappend kept $statement
  } elseif {[regexp {^\s*set_load\M} $statement]} {
    give_up "SDC load not understood: $statement"
  } elseif {![regexp {^\s*(set_input_delay|set_output_delay|set_timing_derate)\M} $statement]} {
    lappend kept $statement
  }
}
set flat_sdc $::env(VIEWS_WORK)/check_models_[pid].sdc
set sdc_out [open $flat_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $flat_sdc
file delete $flat_sdc

# An output's model table is read where the timer reads it, at the model's
# own pin capacitance plus the SDC's load, by linear interpolation. Loading
# each output at a table point instead would move its neighbours too where
# two outputs share a driver (scan_out[7] and e_rsp_rdata[31] do).
proc table_value {index values load} {
  set last [expr {[llength $index] - 1}]
  set low 0
  while {$low < $last - 1 && $load > [lindex $index $low+1]} {
    incr low
  }
  set x1 [lindex $index $low]
  set x2 [lindex $index $low+1]
  set y1 [lindex $values $low]
  set y2 [lindex $values $low+1]
  return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

set output_load {}
dict for {side model} $models {
  foreach arc [dict get $model arcs] {
    if {[dict get $arc type] ne "rising_edge"} {
      continue
    }
    set pin [dict get $arc pin]
    if {![dict exists $model capacitance $pin]} {
      give_up "output $pin has no capacitance in the $side model"
    }
    foreach table {cell_rise cell_fall} {
      if {![dict exists $arc tables $table]} {
        give_up "clock-to-output arc of $pin in the $side model has no $table table"
      }
      if {[llength [dict get $arc tables $table index]] < 2} {
        give_up "clock-to-output table $table of $pin in the $side model has fewer than two load points"
      }
    }
    set outside [expr {[dict exists $sdc_loads $pin] ? [dict get $sdc_loads $pin] : 0.0}]
    dict set output_load $side $pin [expr {[dict get $model capacitance $pin] + $outside}]
  }
}

# A load set after the SPEF is timed wrongly until the SPEF is read again,
# so the SPEF comes last.
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
report_worst_slack -max

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set compared {early 0 late 0}
set misses 0
set worst_difference -1.0
set worst_arc ""

proc compare {side kind pin related edge model flat} {
  global compared misses worst_difference worst_arc
  set difference [expr {abs($model - $flat)}]
  set limit [expr {max(0.050, 0.05 * abs($flat))}]
  set verdict [expr {$difference <= $limit ? "ok" : "MISS"}]
  dict incr compared $side
  if {$verdict ne "ok"} {
    incr misses
  }
  if {$difference > $worst_difference} {
    set worst_difference $difference
    set worst_arc "$side $kind $pin $related $edge"
  }
  puts [format "ARC %-5s %-8s %-22s %-8s %-4s model %8.4f flat %8.4f diff %7.4f limit %6.4f %s" \
    $side $kind $pin $related $edge $model $flat $difference $limit $verdict]
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Both models are held to the same flat figures, so each figure is found
# once and kept.
set flat_values {}
proc flat_value {key script} {
  global flat_values
  if {![dict exists $flat_values $key]} {
    dict set flat_values $key [uplevel 1 $script]
  }
  return [dict get $flat_values $key]
}

# Worst of the path ends, as write_timing_model takes it: setup is the data
# delay less the clock latency plus the setup time, hold is the clock latency
# less the data delay plus the hold time.
proc worst_margin {path_ends clock role} {
  set worst ""
  foreach path_end $path_ends {
    if {[get_name [get_property $path_end startpoint_clock]] ne $clock} {
      continue
    }
    set path [$path_end path]
    set data_delay [expr {[$path arrival] - [[$path start_path] arrival]}]
    set latency [$path_end target_clk_delay]
    set check [$path_end margin]
    if {$role eq "setup"} {
      set value [expr {$data_delay - $latency + $check}]
    } else {
      set value [expr {$latency - $data_delay + $check}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Latest (max) or earliest (min) arrival of a clock's rising launch at a pin
proc launch_arrival {pin clock edge side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> launch] || $launch ne $clock} {
      continue
    }
    set arrival [$path arrival]
    if {$found eq "" || [tcl::mathfunc::$side $arrival $found] == $arrival} {
      set found $arrival
    }
  }
  $paths finish
  return $found
}

# Setup and hold, one clock at a time, with every data input at time zero on
# that clock. Only paths launched and captured by that clock are taken.
set checks {setup_rising hold_rising recovery_rising removal_rising}
set input_clocks {}
dict for {side model} $models {
  foreach arc [dict get $model arcs] {
    if {[dict get $arc type] in $checks} {
      dict set input_clocks [dict get $arc related] 1
    }
  }
}
foreach clock [dict keys $input_clocks] {
  set_input_delay 0 -clock [get_clocks $clock] $data_inputs
  dict for {side model} $models {
    foreach arc [dict get $model arcs] {
      set type [dict get $arc type]
      if {[dict get $arc related] ne $clock || $type ni $checks} {
        continue
      }
      set role [expr {$type in {setup_rising recovery_rising} ? "setup" : "hold"}]
      set pin [dict get $arc pin]
      foreach {table edge} {rise_constraint rise fall_constraint fall} {
        if {![dict exists $arc tables $table]} {
          continue
        }
        set flat [flat_value [list $role $pin $clock $edge] {
          set path_ends [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
            -path_delay [expr {$role eq "setup" ? "max" : "min"}] -group_path_count 20 -endpoint_path_count 1]
          worst_margin $path_ends $clock $role
        }]
        if {$flat eq ""} {
          give_up "$type arc of $pin to $clock has no path in the flat design"
        }
        compare $side $role $pin $clock $edge [lindex [dict get $arc tables $table values] 0] [ns $flat]
      }
    }
  }
}

# Clock to output at the SDC load, the latest arrival for the late model and
# the earliest for the early one, and the clock tree paths against the clock
# arrival at every register and memory clock pin.
dict for {side model} $models {
  set arrival_side [expr {$side eq "late" ? "max" : "min"}]
  foreach arc [dict get $model arcs] {
    set type [dict get $arc type]
    set pin [dict get $arc pin]
    set clock [dict get $arc related]
    switch -- $type {
      setup_rising - hold_rising - recovery_rising - removal_rising {}
      rising_edge {
        set port_pin [sta::get_port_pin [get_ports $pin]]
        set load [dict get $output_load $side $pin]
        foreach {table edge} {cell_rise rise cell_fall fall} {
          set flat [flat_value [list output $pin $clock $edge $arrival_side] {
            launch_arrival $port_pin $clock $edge $arrival_side
          }]
          if {$flat eq ""} {
            give_up "$pin has no $edge arrival from $clock in the flat design"
          }
          set launch_time [[sta::find_clock $clock] time rise]
          set model_value [table_value [dict get $arc tables $table index] [dict get $arc tables $table values] $load]
          compare $side output $pin $clock $edge $model_value [ns [expr {$flat - $launch_time}]]
        }
      }
      max_clock_tree_path - min_clock_tree_path {
        set tree_side [expr {$type eq "max_clock_tree_path" ? "max" : "min"}]
        foreach {table edge} {cell_rise rise cell_fall fall} {
          set flat [flat_value [list tree $pin $edge $tree_side] {
            set sinks [all_registers -clock $pin -clock_pins]
            if {[llength $sinks] == 0} {
              give_up "no register clock pins on $pin"
            }
            set arrivals [lmap sink $sinks { get_property $sink arrival_${tree_side}_$edge }]
            expr {[tcl::mathfunc::$tree_side {*}$arrivals] - [ns [[sta::find_clock $pin] time $edge]]}
          }]
          compare $side "tree_$tree_side" $pin $pin $edge [lindex [dict get $arc tables $table values] 0] $flat
        }
      }
      default {
        give_up "$pin has a [expr {$type eq "" ? "combinational" : $type}] arc that the check cannot match"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set total [expr {[dict get $compared early] + [dict get $compared late]}]
if {[dict get $compared early] == 0 || [dict get $compared late] == 0} {
  give_up "no arcs compared in one of the models ($compared)"
}
if {$misses > 0} {
  puts [format "MODELS FAIL %s %d of %d arcs outside 50 ps or 5%%, worst %.4f ns (%s)" \
    $corner $misses $total $worst_difference $worst_arc]
  exit 1
}
puts [format "MODELS PASS %s %d arcs (early %d, late %d), worst difference %.4f ns (%s)" \
  $corner $total [dict get $compared early] [dict get $compared late] $worst_difference $worst_arc]
