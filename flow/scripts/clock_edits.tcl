# ==============================================================================
# clock_edits.tcl
# Edits of the built clock tree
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

# Latency balancing. The tree builder pads the register tree and each
# gated subtree with delay buffers (delaybuf_*) to meet the latest branch,
# but it pads about twice what is needed: on the release 1.3 outline the
# register tree arrived 0.3 ns and the coefficient banks' gated trees
# 0.5 ns after the equalizer line trees, which no delay buffer drives, and
# the latest flop reached 3.03 ns against the 2.7 ns cap. Working from the
# root down, a delay buffer is removed while the latest sink of every group
# below it stays within half its delay plus early (ns) of the target, the
# latest arrival among the sinks that no delay buffer drives. A group is
# the set of sinks behind the same delay buffers. The builder shares a
# buffer among groups, so a group late behind a shared buffer is only
# pulled in when the others may go early by up to early. Returns the names
# of the buffers removed.
proc clock_delay_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      set path [linsert $path 0 $inst]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

proc clock_delay_trim {clock early} {
  set removed {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set trimmed [clock_delay_trim_pass $clock $early]
    if {![llength $trimmed]} break
    lappend removed {*}$trimmed
  }
  return $removed
}

proc clock_delay_trim_pass {clock early} {
  estimate_parasitics -placement

  # Sinks by the delay buffers above them
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
    set path [clock_delay_path [$inst findITerm CLK]]
    dict lappend groups $path [get_property $pin arrival_max_rise]
  }
  if {![dict exists $groups {}]} {
    puts "Clock delay trim: every $clock sink is behind a delay buffer, nothing to trim"
    return {}
  }
  set target [tcl::mathfunc::max {*}[dict get $groups {}]]

  # Latest arrival of each group, and the groups below each buffer
  set latest [dict create]
  set below [dict create]
  set depth [dict create]
  dict for {path arrivals} $groups {
    if {$path eq {}} continue
    dict set latest $path [tcl::mathfunc::max {*}$arrivals]
    set level 0
    foreach inst $path {
      dict lappend below $inst $path
      dict set depth $inst $level
      incr level
    }
  }

  # Top down
  set order {}
  dict for {inst level} $depth {
    lappend order [list $level $inst]
  }
  set removed {}
  foreach entry [lsort -integer -index 0 $order] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set excess 1e9
    foreach path [dict get $below $inst] {
      set excess [expr {min($excess, [dict get $latest $path] - $target)}]
    }
    if {$excess < $delay / 2.0 - $early} continue
    lappend removed $name
    foreach path [dict get $below $inst] {
      dict set latest $path [expr {[dict get $latest $path] - $delay}]
    }
  }

  puts [format "Clock delay trim: target %.3f ns, %d of %d delay buffers removed" \
    $target [llength $removed] [dict size $below]]
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  estimate_parasitics -placement
  return $removed
}

# Sinks without a leaf. The builder hangs a few registers of the register
# tree straight on a branch buffer (81 on the release 1.3 outline), so they
# see the clock one leaf stage early: lane 0's step register then captured
# 0.33 ns before the detector flop that launched into it, and missed setup
# by 0.18 ns at the tree stage. Each such net's register pins get a leaf
# buffer of their own, eight pins at most. Returns the number added.
proc clock_leaf_fill {clock cell} {
  set count 0
  dict for {net_name sinks} [clock_edit_sinks] {
    if {![string match clkbuf_*_${clock}_regs [clock_edit_driver_name $net_name]]} continue
    if {[string match clkbuf_leaf_* [clock_edit_driver_name $net_name]]} continue
    set registers {}
    foreach sink $sinks {
      set inst [sta::sta_to_db_inst [[lindex $sink 0] instance]]
      if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        lappend registers $sink
      }
    }
    for {set first 0} {$first < [llength $registers]} {incr first 8} {
      clock_edit_split $net_name [lrange $registers $first [expr {$first + 7}]] $cell clkleaf_$count
      incr count
    }
  }
  return $count
}

proc clock_edit_driver_name {net_name} {
  set source [[[ord::get_db_block] findNet $net_name] getFirstOutput]
  if {$source eq "NULL"} {
    return ""
  }
  return [[$source getInst] getName]
}

# Clock nets over the fanout limit. The builder gave the gated subtrees of
# about 90 flops in a small region (u_store.masks_clk, u_equalizer.group_clk
# on the first release 1.5 run) one buffer that drove 16 branch buffers,
# over the Liberty fanout limit of 8 that holds on clocks too. Every net of
# the clock trees with more than limit loads hands its loads, in groups of
# limit taken in order of x, to new buffers at their centres. Returns the
# number of buffers added.
proc clock_fanout_fill {limit cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pending {}
  foreach port {rx_clk cfg_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set over {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || $master eq "sg13g2_slgcp_1"} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    if {[llength $loads] > $limit && [$net getFirstOutput] ne "NULL"} {
      lappend over [list [$net getName] $loads]
    }
  }
  set count 0
  foreach entry $over {
    lassign $entry net_name loads
    set sorted [lsort -real -index 1 $loads]
    for {set first 0} {$first < [llength $sorted]} {incr first $limit} {
      clock_edit_split $net_name [lrange $sorted $first [expr {$first + $limit - 1}]] $cell clkfan_$count
      incr count
    }
  }
  return $count
}
