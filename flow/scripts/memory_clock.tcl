# ==============================================================================
# memory_clock.tcl
# Early clock taps for the memories
# ==============================================================================

# The memories' input hold (0.33 to 0.94 ns) is met by clocking them about
# 0.6 ns ahead of the wrapper flops at the slow corner. Their clock pins
# leave the net before the tree is built, so the builder does not balance
# them with the flops, and join the tree net whose driver arrives nearest
# the lead afterwards. ORFS sources hooks inside a procedure, so the list of
# detached pins is global.

proc memory_clock_detach {} {
  set ::memory_clock_roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set clock_pin [$inst findITerm A_CLK]
      lappend ::memory_clock_roots [list $inst [$clock_pin getNet]]
      $clock_pin disconnect
    }
  }
}

proc memory_clock_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Nets of the tree below a root, through its buffers
proc memory_clock_tree {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    # Dummy loads from the tree builder drive no net.
    if {$net eq "NULL"} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match *buf* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Each memory joins the net, within reach of its clock pin, whose driver
# output arrives nearest the target. Returns {memory net} pairs.
proc memory_clock_attach {clock lead reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target [expr {[memory_clock_mean $clock] - $lead}]
  set taps {}
  foreach entry $::memory_clock_roots {
    lassign $entry inst root
    set clock_pin [$inst findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best $root
    set best_error 1e9
    foreach net [memory_clock_tree $root] {
      set source [$net getFirstOutput]
      if {$source eq "NULL"} continue
      lassign [$source getAvgXY] found x y
      if {hypot($x - $pin_x, $y - $pin_y) > $reach * $dbu} continue
      set arrival [get_property [get_pins [$source getName]] arrival_max_rise]
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    $clock_pin connect $best
    lappend taps [list [$inst getName] [$best getName]]
  }
  return $taps
}
