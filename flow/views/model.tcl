# ==============================================================================
# model.tcl
# Early and late Liberty models and insertion delay at one corner
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_CORNER, VIEWS_SPEF, VIEWS_SDC (the
# functional SDC without driving cells), VIEWS_EARLY_LIB, VIEWS_LATE_LIB,
# VIEWS_INSERTION.

set corner $::env(VIEWS_CORNER)

# ------------------------------------------------------------------------------
# One corner only
# ------------------------------------------------------------------------------

# The SRAM's fast view is characterized at -55 C, the nearest to the cells'
# -40 C. With several corners in one session the fast model takes the slow
# clock-to-output, so each corner gets a session of its own.
set sram_corner [string map {m40C m55C} $corner]
set std_lib  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
foreach path [list $std_lib $sram_lib $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

read_liberty $std_lib
read_liberty $sram_lib
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# A load set after the SPEF is timed wrongly until the SPEF is read again,
# so the SPEF comes after the SDC.
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------------------
# Late model
# ------------------------------------------------------------------------------

set raw_lib $::env(VIEWS_LATE_LIB).raw
write_timing_model -library_name glaze_brx_${corner}_late -cell_name glaze_brx $raw_lib

# ------------------------------------------------------------------------------
# Earliest clock-to-output
# ------------------------------------------------------------------------------

# write_timing_model writes setup and hold for every input but only the
# latest clock-to-output. The early model is the same model with each
# clock-to-output table moved by the earliest arrival less the latest, both
# taken without derates as the model is. The insertion delay below is taken
# without them too.
unset_timing_derate
sta::find_timing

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

proc early_shift {pin clock edge} {
  set port_pin [sta::get_port_pin [get_ports $pin]]
  set latest   [launch_arrival $port_pin $clock $edge max]
  set earliest [launch_arrival $port_pin $clock $edge min]
  if {$latest eq "" || $earliest eq ""} {
    error "$pin has no $edge arrival from $clock"
  }
  return [sta::time_sta_ui [expr {$earliest - $latest}]]
}

set raw_file [open $raw_lib]
set lines [split [read -nonewline $raw_file] "\n"]
close $raw_file

set late_lines {}
set early_lines {}
set pin ""
set table ""
set moved 0
set largest_shift 0.0
foreach line $lines {
  set text [string trim $line]
  set early_line $line

  regexp {^pin\("([^"]+)"\)} $text -> pin
  regexp {^related_pin : "([^"]+)";$} $text -> related
  regexp {^timing_type : (\w+);$} $text -> type
  if {$text eq "timing() \{"} {
    set related ""
    set type ""
  }

  if {[regexp {^library \(} $text]} {
    set early_line "library (glaze_brx_${corner}_early) \{"
  } elseif {[regexp {^comment\s*:} $text]} {
    set line       "  comment : \"glaze_brx $corner, latest clock-to-output, written by flow/views/model.tcl\";"
    set early_line "  comment : \"glaze_brx $corner, earliest clock-to-output, written by flow/views/model.tcl\";"
  } elseif {[regexp {^(cell_rise|cell_fall)\(} $text -> table] && $type eq ""} {
    error "$pin has a combinational arc, which the early model cannot take"
  } elseif {$table ne "" && [regexp {^values\("([^"]+)"\);$} $text -> values]} {
    if {$type eq "rising_edge"} {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set shift [early_shift $pin $related $edge]
      set moved_values [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }]
      set early_line [string map [list $values [join $moved_values ,]] $line]
      set largest_shift [expr {max($largest_shift, abs($shift))}]
      incr moved
    }
    set table ""
  }

  lappend late_lines $line
  lappend early_lines $early_line
}
if {$moved == 0} {
  error "no clock-to-output table in $raw_lib"
}

foreach {path content} [list $::env(VIEWS_LATE_LIB) $late_lines $::env(VIEWS_EARLY_LIB) $early_lines] {
  set out [open $path w]
  puts $out [join $content "\n"]
  close $out
}
file delete $raw_lib
puts [format "early model %d clock-to-output tables moved, largest shift %.4f ns" $moved $largest_shift]

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# Register and memory clock pins as check_insertion.tcl takes them: clock
# gates are left out, and each arrival must be a plain number.
proc clock_sinks {clock} {
  set flops {}
  set memories {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 100.0} {
      error "[get_full_name $pin] has no usable $clock arrival ($arrival)"
    }
    if {[$master isBlock]} {
      lappend memories $arrival
    } else {
      lappend flops $arrival
    }
  }
  return [list $flops $memories]
}

set out [open $::env(VIEWS_INSERTION) w]
foreach clock {rx_clk cfg_clk} {
  lassign [clock_sinks $clock] flops memories
  if {[llength $flops] == 0} {
    error "no flops found on $clock"
  }
  foreach {label values} [list flops $flops memories $memories] {
    if {[llength $values] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $out [format "%-18s %-8s %-9s %6d %7.3f %7.3f %7.3f" $corner $clock $label [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
close $out
