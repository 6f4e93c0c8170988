# ==============================================================================
# eco.tcl
# Post-route repair, reroute and fill
# ==============================================================================

set results $::env(RESULTS_DIR)
set step    $::env(ECO_STEP)

# ------------------------------------------------------------------------------
# Shared procedures
# ------------------------------------------------------------------------------

proc eco_load {odb} {
  read_db $odb

  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(LAYER_PARASITICS_FILE)

  # The SDC times port budgets from the built tree only when this is set.
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
}

# Cut resistances and the 12% capacitance spread between corners follow the
# sign-off extraction. The cut values are put back afterwards so that they
# do not reach the saved database.
proc eco_extract {spef} {
  set tech [ord::get_db_tech]
  set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  set saved {}
  dict for {name ohms} $cuts {
    set layer [$tech findLayer $name]
    dict set saved $name [$layer getResistance]
    $layer setResistance $ohms
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.raw

  dict for {name ohms} $saved {
    [$tech findLayer $name] setResistance $ohms
  }

  set channel [open $spef.raw r]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "no capacitance unit line in $spef.raw"
    }
    set channel [open $spef.$corner w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $spef.$corner
  }
}

# Memory outputs over a capacitance limit
# The memories' Liberty gives the A_DOUT bus its max_capacitance (64 fF at
# every corner) on the bus, not on its pins, and OpenSTA puts no limit on
# those pins, so neither repair_design nor the timer's violation count sees
# them. Sign-off holds each pin to the bus's limit: on netlist ea02d20 it
# read u_byte0.u_macro/A_DOUT[8] at 64.38 fF, where the ECO had counted no
# capacitance miss. Each memory output's net is therefore read here at the
# slow corner, whose extracted capacitance is the largest (1.12 times
# nominal), and the pins whose total load is over the limit are returned.
set ::eco_memory_cap_limit 0.064

proc eco_memory_over {limit} {
  set block [ord::get_db_block]
  set over {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      sta::redirect_string_begin
      report_net -corner slow -digits 5 [$net getName]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: ([0-9.eE+-]+)(?:-([0-9.eE+-]+))?} $text -> low high]} {
        error "eco_memory_over: no total capacitance for net [$net getName]"
      }
      set load [expr {$high eq "" ? $low : max($low, $high)}]
      if {$load > $limit} {
        lappend over [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $over
}

proc eco_figures {label file} {
  set memory_over [eco_memory_over $::eco_memory_cap_limit]
  set figures [dict create \
    setup_wns [sta::worst_slack -corner slow -max] \
    setup_tns [sta::total_negative_slack -corner slow -max] \
    hold_wns  [sta::worst_slack -corner fast -min] \
    slew      [sta::max_slew_violation_count] \
    cap       [expr {[sta::max_capacitance_violation_count] + [llength $memory_over]}]]
  dict with figures {
    puts [format "ECO %-7s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  slew %4d  cap %4d" \
      $label $setup_wns $setup_tns $hold_wns $slew $cap]
  }
  puts "ECO $label memory outputs over [expr {1000 * $::eco_memory_cap_limit}] fF: [llength $memory_over] $memory_over"
  set channel [open $file w]
  puts $channel $figures
  close $channel
  report_check_types -max_slew -max_capacitance -violators -digits 3
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 3
  return $figures
}

# The ECO hands on its result only when it is no worse than its start in
# every figure: no new slew or capacitance miss, hold no worse where it
# misses, and setup WNS and TNS no worse than 5 ps. Otherwise the start
# database goes on unchanged.
proc eco_worse {before after} {
  set reasons {}
  foreach name {slew cap} {
    if {[dict get $after $name] > [dict get $before $name]} {
      lappend reasons "$name [dict get $before $name] -> [dict get $after $name]"
    }
  }
  set hold_before [dict get $before hold_wns]
  set hold_after  [dict get $after hold_wns]
  if {$hold_after < 0 && $hold_after < $hold_before} {
    lappend reasons [format "hold %.3f -> %.3f ns" $hold_before $hold_after]
  }
  foreach name {setup_wns setup_tns} {
    if {[dict get $after $name] < [dict get $before $name] - 0.005} {
      lappend reasons [format "%s %.3f -> %.3f ns" $name [dict get $before $name] [dict get $after $name]]
    }
  }
  return $reasons
}

# Memory input pins whose slew at the slow corner is over limit (ns). The
# memories' Liberty holds 0.5952 ns on every input but the clock.
set ::eco_memory_slew_limit 0.5952

proc eco_sta_pin {name_pin} {
  set pin [sta::find_pin $name_pin]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco_sta_pin: no pin $name_pin"
  }
  return $pin
}

proc eco_memory_slow_inputs {limit} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name_pin [$inst getName]/[[$iterm getMTerm] getName]
      set pin [eco_sta_pin $name_pin]
      if {[get_property $pin is_clock]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "eco_memory_slow_inputs: no slew at $name_pin"
      }
      if {$slew > $limit} {
        lappend over $name_pin
      }
    }
  }
  return $over
}

proc eco_elapsed {label start} {
  puts [format "ECO time %-22s %6.1f min" $label [expr {([clock seconds] - $start) / 60.0}]]
}

# ==============================================================================
# Extraction before repair
# ==============================================================================

# Extraction reorders every wire of the session's database, and the router
# then misreads them (DRT-1010 on wires that are not there, and shorts
# everywhere). The repair therefore reads these files in a session of its
# own.
if {$step eq "before"} {
  set start [clock seconds]
  eco_load $::env(ECO_ODB)
  eco_extract $results/6_eco_before.spef
  eco_figures before $results/6_eco_before.figures
  eco_elapsed "load and extract" $start
  exit
}

# ==============================================================================
# Repair
# ==============================================================================

if {$step eq "repair"} {
  eco_load $::env(ECO_ODB)
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    read_spef -corner $corner $results/6_eco_before.spef.$corner
  }

  # Snapshot of cells and connections
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set connections {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }

  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # Memory inputs near their slew limit
  # repair_design times the nets that it builds without wire, and the
  # reroute then lengthens them: on release 1.3's first ECO it rebuilt the
  # long nets into u_sym0's data inputs, which left six A_DIN pins at up to
  # 0.767 ns against their 0.595 ns limit. Each memory input that the
  # extraction puts over the limit less the slew margin gets a buffer of its
  # own at the pin first, so the wire after it is a few micrometres.
  set start [clock seconds]
  set memory_inputs [eco_memory_slow_inputs [expr {$::eco_memory_slew_limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name_pin $memory_inputs {
    regexp {^(.+)/([^/]+)$} $name_pin -> name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name eco_memory_input_$index \
      -net_name eco_memory_input_net_$index -load_pins [eco_sta_pin $name_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
  puts "ECO memory inputs buffered: [llength $memory_inputs] $memory_inputs"
  eco_elapsed "memory inputs" $start

  set start [clock seconds]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  eco_elapsed "repair_design" $start

  # Memory outputs over their limits
  # repair_design leaves a net that a memory drives as it is, so each memory
  # output still over its slew limit, or over its bus's capacitance limit
  # less the capacitance margin (eco_memory_over), gets a buffer at the pin.
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators
  set violators [sta::redirect_string_end]
  set memory_over [eco_memory_over [expr {$::eco_memory_cap_limit * (1.0 - $::env(CAP_MARGIN) / 100.0)}]]
  set dbu [$block getDbUnitsPerMicron]
  set buffered {}
  set candidates {}
  foreach line [split $violators \n] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name_pin]} {
      lappend candidates $name_pin
    }
  }
  foreach name_pin [concat $candidates $memory_over] {
    regexp {^(.+)/([^/]+)$} $name_pin -> name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getIoType] ne "OUTPUT" || [lsearch -exact $buffered $name/$pin] >= 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set index [llength $buffered]
    insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name eco_memory_buffer_$index \
      -net_name eco_memory_net_$index -net [sta::find_net [[$iterm getNet] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend buffered $name/$pin
  }
  puts "ECO memory outputs buffered: [llength $buffered] $buffered"

  # Setup repair sees extracted parasitics only on the nets that it leaves
  # alone, and on the last three routed databases it ended worse than it
  # started each time. It runs only when asked, as a round of its own on a
  # routed and extracted ECO database, and the check at fill decides.
  # It only resizes cells: a resized cell keeps its nets, so the repair
  # judges it on their extracted wires. Pin swaps leave those nets to an
  # estimate, and on netlist 06f3107 four swaps that the repair read as
  # +0.102 ns gained 0.011 ns once rerouted and extracted (run record "Fifth
  # routing, netlist 06f3107"). The 0.02 ns margin covers the reroute of the
  # resized cells' nets.
  if {$::env(ECO_SETUP)} {
    set start [clock seconds]
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -verbose
    eco_elapsed "repair_timing -setup" $start
  }

  set start [clock seconds]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  eco_elapsed "repair_timing -hold" $start

  # Legalize new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
      continue
    }
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO cells locked for legalization: [llength $locked]"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
      dict set touched $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO nets touched: [dict size $touched], wires destroyed: $destroyed"

  set start [clock seconds]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
  eco_elapsed "global_route -end_incremental" $start

  write_db $results/6_eco_1_repair.odb
  exit
}

# ==============================================================================
# Detailed route
# ==============================================================================

if {$step eq "route"} {
  read_db $results/6_eco_1_repair.odb
  source $::env(FASTROUTE_TCL)

  set start [clock seconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
  eco_elapsed "detailed_route" $start

  # Antenna repair
  # Rerouted long nets can break the antenna rule again, so each round of
  # diodes is followed by another detailed route, two rounds at most.
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 2} {
    set start [clock seconds]
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
      -droute_end_iter 64 -verbose 1
    incr rounds
    eco_elapsed "antenna round $rounds" $start
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

  set markers 0
  set channel [open $::env(REPORTS_DIR)/6_eco_route_drc.rpt r]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
  puts "ECO router violations: $markers"

  write_db $results/6_eco_2_route.odb
  exit
}

# ==============================================================================
# Fill and final timing
# ==============================================================================

if {$step eq "fill"} {
  set start [clock seconds]
  eco_load $results/6_eco_2_route.odb

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  write_db $results/6_1_fill.odb
  write_sdc -no_timestamp $results/6_1_fill.sdc

  eco_extract $results/6_eco_after.spef
  set after [eco_figures after $results/6_eco_after.figures]
  eco_elapsed "fill and extract" $start

  set channel [open $results/6_eco_before.figures r]
  set before [read $channel]
  close $channel
  set reasons [eco_worse $before $after]
  if {[llength $reasons] > 0} {
    puts "ECO rejected, the start database goes on: [join $reasons {, }]"
    file copy -force $::env(ECO_ODB) $results/6_1_fill.odb
  } else {
    puts "ECO accepted"
  }
  exit
}

error "ECO_STEP must be before, repair, route or fill, not '$step'"
