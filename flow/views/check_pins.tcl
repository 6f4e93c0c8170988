# ==============================================================================
# check_pins.tcl
# Chained east outputs against their west inputs
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_LEF

foreach path [list $::env(VIEWS_ODB) $::env(VIEWS_LEF)] {
  if {![file readable $path]} {
    puts "PINS FAIL cannot read $path"
    exit 1
  }
}

proc give_up {message} {
  puts "PINS FAIL $message"
  exit 1
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The LEF is read back as the chip's tools read it, into a library of its own
read_lef -library $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  give_up "[file tail $::env(VIEWS_LEF)] holds no macro [$block getName]"
}

# ------------------------------------------------------------------------------
# Outline edges
# ------------------------------------------------------------------------------

set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x1 die_y1 die_x2 die_y2
if {$die_x1 != 0 || $die_y1 != 0} {
  give_up "the die starts at ($die_x1, $die_y1), not at the LEF origin"
}
if {[$master getWidth] != $die_x2 || [$master getHeight] != $die_y2} {
  fail "LEF size [$master getWidth] by [$master getHeight] is not the die's $die_x2 by $die_y2"
}

# Vertical outline edges on the west and east sides of the bounding box, as
# y ranges
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [list [$point getX] [$point getY]]
}
set edges {west {} east {}}
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x1 y1
  lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
  if {$x1 != $x2 || $y1 == $y2} {
    continue
  }
  set span [list [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  if {$x1 == $die_x1} {
    dict lappend edges west $span
  } elseif {$x1 == $die_x2} {
    dict lappend edges east $span
  }
}
foreach side {west east} {
  if {[llength [dict get $edges $side]] == 0} {
    give_up "the outline has no $side edge"
  }
}

# ------------------------------------------------------------------------------
# Chain pairs
# ------------------------------------------------------------------------------

set pairs {}
set east_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^w_(req_|rsp_|ts)} $name]} {
    dict set pairs $name "e_[string range $name 2 end]"
  } elseif {[regexp {^e_(req_|rsp_|ts)} $name]} {
    lappend east_ports $name
  }
}
if {[dict size $pairs] == 0} {
  give_up "no chained ports in the database"
}
dict for {west east} $pairs {
  if {$east ni $east_ports} {
    fail "$west has no east partner $east"
    dict unset pairs $west
  }
}
foreach east $east_ports {
  if {"w_[string range $east 2 end]" ni [dict keys $pairs]} {
    fail "$east has no west partner"
  }
}

# ------------------------------------------------------------------------------
# Pin shapes in each view
# ------------------------------------------------------------------------------

proc database_pin {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$bterm getIoType] $shapes]
}

proc lef_pin {name} {
  global master
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    return {}
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$mterm getIoType] $shapes]
}

proc um {value} {
  global dbu
  return [format "%.3f" [expr {$value / double($dbu)}]]
}

proc on_edge {side x1 y1 x2 y2} {
  global edges die_x1 die_x2
  set x [expr {$side eq "west" ? $x1 : $x2}]
  if {$x != ($side eq "west" ? $die_x1 : $die_x2)} {
    return 0
  }
  foreach span [dict get $edges $side] {
    lassign $span bottom top
    if {$y1 >= $bottom && $y2 <= $top} {
      return 1
    }
  }
  return 0
}

# An abutted neighbour's west pin starts where this instance's east pin
# ends, so the pair connects when both lie on their edges, on one layer,
# over exactly the same y range.
foreach view {database lef} {
  set matched 0
  dict for {west east} $pairs {
    set pin_pair {}
    foreach {name side direction} [list $west west INPUT $east east OUTPUT] {
      set pin [${view}_pin $name]
      if {$pin eq ""} {
        fail "$view has no pin $name"
        break
      }
      lassign $pin found_direction shapes
      if {$found_direction ne $direction} {
        fail "$view $name is $found_direction, not $direction"
      }
      if {[llength $shapes] != 1} {
        fail "$view $name has [llength $shapes] shapes, not one"
        break
      }
      lassign [lindex $shapes 0] layer x1 y1 x2 y2
      if {![on_edge $side $x1 $y1 $x2 $y2]} {
        fail "$view $name at x [um $x1] to [um $x2], y [um $y1] to [um $y2] is not on the $side edge"
      }
      lappend pin_pair [list $layer $y1 [expr {$y2 - $y1}]]
    }
    if {[llength $pin_pair] != 2} {
      continue
    }
    lassign $pin_pair west_pin east_pin
    lassign $west_pin west_layer west_offset west_width
    lassign $east_pin east_layer east_offset east_width
    set differences {}
    if {$west_layer ne $east_layer} {
      lappend differences "layer $west_layer against $east_layer"
    }
    if {$west_offset != $east_offset} {
      lappend differences "offset [um $west_offset] against [um $east_offset] um"
    }
    if {$west_width != $east_width} {
      lappend differences "width [um $west_width] against [um $east_width] um"
    }
    if {[llength $differences] > 0} {
      fail "$view $west and $east differ in [join $differences {, }]"
    } else {
      incr matched
    }
  }
  puts [format "pins %-8s %4d of %4d pairs match in offset, layer and width" $view $matched [dict size $pairs]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "PINS FAIL, $failures found"
  exit 1
}
puts "PINS PASS [dict size $pairs] pairs in the database and the LEF"
