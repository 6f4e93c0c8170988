# ==============================================================================
# endpoint_paths.tcl
# Worst setup and hold path to the data pin of named registers
# ==============================================================================

# openroad -no_init -exit flow/scripts/endpoint_paths.tcl, with
# ENDPOINT_ODB (a final database), ENDPOINT_SPEF (sign-off's slow
# extraction of that database), ENDPOINT_LIBS (the slow corner's Liberty
# files), ENDPOINT_REGISTERS (RTL register names such as
# u_responder.rsp_rdata[9]) and ENDPOINT_REPORT set.
#
# The database is timed as sign-off times it at the slow corner: the
# functional mode's constraints with the routed tree's propagated clocks and
# the extracted parasitics. For each register it writes the slack of the
# worst setup and hold path to its D pin, with each path's points, their
# cells and arrivals, and OpenSTA's full report of the same paths with
# slews and loads in ENDPOINT_REPORT.full. A register
# that is not found once, or a D pin without a timed path, stops the run.

foreach lib $::env(ENDPOINT_LIBS) {
  read_liberty $lib
}
read_db $::env(ENDPOINT_ODB)
set block [ord::get_db_block]
read_spef $::env(ENDPOINT_SPEF)

# The port budgets count from the routed tree's arrivals, as in sign-off
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# The flop of an RTL register, by its name before synthesis's suffix
proc endpoint_flop {register} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "$register\$" $name] == 0 && [$inst findITerm Q] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "endpoint paths: [llength $found] flops for register $register"
    exit 1
  }
  return [lindex $found 0]
}

file delete -force $::env(ENDPOINT_REPORT).full
set report [open $::env(ENDPOINT_REPORT) w]
puts $report "# [file normalize $::env(ENDPOINT_ODB)]"
puts $report "# [file normalize $::env(ENDPOINT_SPEF)]"
foreach register $::env(ENDPOINT_REGISTERS) {
  set flop [endpoint_flop $register]
  set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "direction == input && name == D"]
  if {[llength $pin] != 1} {
    puts "endpoint paths: no D pin on [$flop getName]"
    exit 1
  }
  foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $path_ends] != 1} {
      puts "endpoint paths: no $check path to $register"
      exit 1
    }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    puts $report [format "ENDPOINT %s %s slack %+.4f ns" $register $check $slack]
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      set db_pin [sta::sta_to_db_pin $point_pin]
      set cell "port"
      if {$db_pin ne "NULL" && ![string match "*BTerm*" $db_pin]} {
        set cell [[[$db_pin getInst] getMaster] getName]
      }
      puts $report [format "  %-56s %-20s %8.3f" [get_full_name $point_pin] $cell \
        [get_property $point arrival]]
    }
  }
}
close $report

# The same paths in OpenSTA's own report, with slews, loads and fanouts
foreach register $::env(ENDPOINT_REGISTERS) {
  set pin [get_pins -of_objects [get_cells [[endpoint_flop $register] getName]] -filter "direction == input && name == D"]
  foreach delay {max min} {
    report_checks -to $pin -path_delay $delay -fields {slew cap input_pins fanout} -digits 3 \
      >> $::env(ENDPOINT_REPORT).full
  }
}
puts "endpoint paths: [llength $::env(ENDPOINT_REGISTERS)] registers written to $::env(ENDPOINT_REPORT)"
