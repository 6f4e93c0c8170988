# ==============================================================================
# clock_edits.tcl
# Buffers for far register sinks of the built tree
# ==============================================================================

# Register clock pins of the design, grouped by the net that drives them:
# a dict from net name to a list of {pin x y}, in micrometres. Memories are
# left out; they join the tree in memory_clock.tcl.
proc clock_edit_sinks {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks [$net getName] [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $sinks
}

proc clock_edit_driver_xy {net_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set source [[[ord::get_db_block] findNet $net_name] getFirstOutput]
  if {$source eq "NULL"} {
    return {}
  }
  lassign [$source getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Moves a group of {pin x y} sinks of a net to a new buffer at their centre.
proc clock_edit_split {net_name group cell name} {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $group {
    lassign $sink pin x y
    lappend pins $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set n [llength $group]
  insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $cell \
    -location [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]] \
    -buffer_name $name -net_name ${name}_net
  puts [format "Clock edit: %s takes %d sinks of %s at (%.1f, %.1f)" \
    $name $n $net_name [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
}

# Far sinks. The tree builder can hang a few registers on a tree net whose
# driver stands hundreds of micrometres away: on the fifth routing, three
# east chain flops sat about 800 um from their sg13g2_buf_16 with 194 fF of
# wire, and their clock pins saw 159 ps of slew at the typical corner
# against the limit of 150 ps. CTS_CLUSTER_DIAMETER bounds leaf clusters
# only. Every register clock pin farther than reach (Manhattan, um) from
# its driver moves, with the far pins within span of it, to a new buffer
# at their centre. Returns the number of buffers added.
proc clock_far_sinks {reach span cell} {
  set count 0
  dict for {net_name sinks} [clock_edit_sinks] {
    set driver [clock_edit_driver_xy $net_name]
    if {$driver eq {}} continue
    lassign $driver dx dy
    set far {}
    foreach sink $sinks {
      lassign $sink pin x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $sink
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink pin x y
        if {abs($x - $sx) + abs($y - $sy) <= $span} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      clock_edit_split $net_name $group $cell clkfar_$count
      incr count
    }
  }
  return $count
}

# Clock slew. The tree is built of small buffers to save power (reason in
# config.mk), and a small buffer that the builder left on a long net, such
# as a macro-tree leaf that reaches clock gates hundreds of micrometres
# apart or a cfg_clk trunk net, gives its loads too much slew. Every buffer
# or inverter that drives a clock net with a load pin over limit (ns, at
# the slow corner) takes the next larger size of its kind, and the check
# repeats until no pin is over or nothing larger exists. Returns the number
# of cells resized.
proc clock_slew_repair {limit} {
  set sizes {1 2 4 8 16}
  set resized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set drivers [dict create]
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
      if {![llength [get_property $pin clocks]]} continue
      if {[get_property $pin slew_max] <= $limit} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} continue
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
    set changed 0
    dict for {name cell} $drivers {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
        puts "Clock slew: $name ($master) drives a slow clock net and is no buffer"
        continue
      }
      set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
      if {$next eq ""} {
        puts "Clock slew: $name is $master already"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$next]
      puts "Clock slew: $name $master -> sg13g2_${kind}_$next"
      incr changed
    }
    incr resized $changed
    if {$changed == 0} break
  }
  return $resized
}
