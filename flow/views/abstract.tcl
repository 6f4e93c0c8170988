# ==============================================================================
# abstract.tcl
# LEF abstract of the L-shaped macro
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_LEF, VIEWS_CELL_LEFS (the cell and
# memory LEFs that the flow reads)

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [list [$point getX] [$point getY]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x1 die_y1 die_x2 die_y2

proc inside_outline {x y} {
  global outline
  set inside 0
  set count [llength $outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] x1 y1
    lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y)} {
      set cross [expr {$x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)}]
      if {$x < $cross} {
        set inside [expr {!$inside}]
      }
    }
  }
  return $inside
}

# Rectangles covering the outline less the given cutouts, found on the grid of
# all their edges and merged into the tallest runs.
proc outline_rectangles {cutouts} {
  global outline die_x1 die_y1 die_x2 die_y2
  set xs {}
  set ys {}
  foreach point $outline {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set clipped {}
  foreach cut $cutouts {
    lassign $cut x1 y1 x2 y2
    set x1 [expr {max($x1, $die_x1)}]
    set y1 [expr {max($y1, $die_y1)}]
    set x2 [expr {min($x2, $die_x2)}]
    set y2 [expr {min($y2, $die_y2)}]
    if {$x2 > $x1 && $y2 > $y1} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set x_index {}
  set y_index {}
  for {set i 0} {$i < [llength $xs]} {incr i} { dict set x_index [lindex $xs $i] $i }
  for {set j 0} {$j < [llength $ys]} {incr j} { dict set y_index [lindex $ys $j] $j }

  array set removed {}
  foreach rect $clipped {
    lassign $rect x1 y1 x2 y2
    for {set i [dict get $x_index $x1]} {$i < [dict get $x_index $x2]} {incr i} {
      for {set j [dict get $y_index $y1]} {$j < [dict get $y_index $y2]} {incr j} {
        set removed($i,$j) 1
      }
    }
  }

  set rectangles {}
  set open {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y  [lindex $ys $j]
    set ym [expr {0.5 * ($y + [lindex $ys $j+1])}]
    set runs {}
    set start ""
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set xm [expr {0.5 * ([lindex $xs $i] + [lindex $xs $i+1])}]
      set kept [expr {[inside_outline $xm $ym] && ![info exists removed($i,$j)]}]
      if {$kept && $start eq ""} {
        set start [lindex $xs $i]
      } elseif {!$kept && $start ne ""} {
        lappend runs [list $start [lindex $xs $i]]
        set start ""
      }
    }
    if {$start ne ""} {
      lappend runs [list $start [lindex $xs end]]
    }
    dict for {run bottom} $open {
      if {$run ni $runs} {
        lappend rectangles [list [lindex $run 0] $bottom [lindex $run 1] $y]
        dict unset open $run
      }
    }
    foreach run $runs {
      if {![dict exists $open $run]} {
        dict set open $run $y
      }
    }
  }
  dict for {run bottom} $open {
    lappend rectangles [list [lindex $run 0] $bottom [lindex $run 1] [lindex $ys end]]
  }
  return $rectangles
}

# ------------------------------------------------------------------------------
# Antenna areas of the cells
# ------------------------------------------------------------------------------

# odb holds these areas too, but its Tcl interface cannot return them, so
# they are read from the cell LEFs. A cell pin that gives its gate area on
# several layers counts its largest entry, as OpenROAD's antenna checker does.
set cell_areas {}
foreach path $::env(VIEWS_CELL_LEFS) {
  set cell_lef [open $path]
  set macro ""
  set pin ""
  while {[gets $cell_lef line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      dict set cell_areas $macro {}
      set pin ""
    }
    regexp {^\s+PIN\s+(\S+)} $line -> pin
    if {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
      set kind [string tolower $kind]
      set known [expr {[dict exists $cell_areas $macro $pin $kind] ? [dict get $cell_areas $macro $pin $kind] : 0.0}]
      dict set cell_areas $macro $pin $kind [expr {max($known, $value)}]
    }
    if {[regexp {^\s+END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $cell_lef
}

# Gate and diffusion area that a port's net reaches inside the macro
proc port_antenna {bterm} {
  global cell_areas
  set areas {gate 0.0 diff 0.0}
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    set cell_pin [[$iterm getMTerm] getName]
    if {![dict exists $cell_areas $cell]} {
      error "$cell on port [$bterm getName] is in none of the cell LEFs"
    }
    foreach kind {gate diff} {
      if {[dict exists $cell_areas $cell $cell_pin $kind]} {
        dict set areas $kind [expr {[dict get $areas $kind] + [dict get $cell_areas $cell $cell_pin $kind]}]
      }
    }
  }
  return $areas
}

# ------------------------------------------------------------------------------
# Pins and layers in use
# ------------------------------------------------------------------------------

# Clock pins
# The database marks the clock ports SIGNAL like any other, so the clocks of
# design.json decide which pins the abstract marks USE CLOCK.
package require json
set channel [open [file join [file dirname [info script]] .. .. design.json] r]
set clock_ports {}
foreach clock [dict get [json::json2dict [read $channel]] clocks] {
  lappend clock_ports [dict get $clock port]
}
close $channel
if {[llength $clock_ports] == 0} {
  error "design.json names no clock port"
}

set pins {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $rect]
      dict lappend pin_boxes $layer $rect
    }
  }
  if {[llength $shapes] == 0} {
    error "port [$bterm getName] has no pin shape"
  }
  set antenna {}
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set antenna [port_antenna $bterm]
    set needed [expr {[$bterm getIoType] eq "INPUT" ? "gate" : "diff"}]
    if {[dict get $antenna $needed] <= 0.0} {
      error "port [$bterm getName] reaches no $needed area"
    }
  }
  set type [$bterm getSigType]
  if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    set type CLOCK
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] $type $shapes $antenna]
}

# Obstructed layers run from the lowest routing layer to the highest one that
# holds a pin or a supply wire.
set top_level 0
foreach layer [dict keys $pin_boxes] {
  set top_level [expr {max($top_level, [[$tech findLayer $layer] getRoutingLevel])}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

proc um {value} {
  global dbu
  return [format "%.3f" [expr {$value / double($dbu)}]]
}

proc rect_line {rect} {
  lassign $rect x1 y1 x2 y2
  return "        RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

set lef [open $::env(VIEWS_LEF) w]
puts $lef "# glaze_brx.lef, written by flow/views/abstract.tcl from [file tail $::env(VIEWS_ODB)]"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO glaze_brx"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN glaze_brx 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [expr {$die_x2 - $die_x1}]] BY [um [expr {$die_y2 - $die_y1}]] ;"
puts $lef "  SYMMETRY X Y ;"

set uses {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND RESET SIGNAL SCAN SIGNAL TIEOFF SIGNAL ANALOG ANALOG}
set antenna_ranges {}
foreach pin [lsort -index 0 -dictionary $pins] {
  lassign $pin name direction type shapes antenna
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE [dict get $uses $type] ;"

  # Antenna areas given on the pin's own layer
  set pin_layer [lindex $shapes 0 0]
  if {[dict exists $antenna diff] && [dict get $antenna diff] > 0.0} {
    puts $lef [format "    ANTENNADIFFAREA %.6f LAYER %s ;" [dict get $antenna diff] $pin_layer]
    dict lappend antenna_ranges "$direction diff" [dict get $antenna diff]
  }
  if {[dict exists $antenna gate] && [dict get $antenna gate] > 0.0} {
    puts $lef "    ANTENNAMODEL OXIDE1 ;"
    puts $lef [format "      ANTENNAGATEAREA %.6f LAYER %s ;" [dict get $antenna gate] $pin_layer]
    dict lappend antenna_ranges "$direction gate" [dict get $antenna gate]
  }

  puts $lef "    PORT"
  set last ""
  foreach shape [lsort -index 0 $shapes] {
    lassign $shape layer rect
    if {$layer ne $last} {
      puts $lef "      LAYER $layer ;"
      set last $layer
    }
    puts $lef [rect_line $rect]
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# The notch lies outside the macro. OVERLAP covers the L alone, and each
# routing layer is obstructed over the L except a gap of one spacing around
# every pin, so the chip's router can reach the pins from outside.
puts $lef "  OBS"
puts $lef "    LAYER OVERLAP ;"
foreach rect [outline_rectangles {}] {
  puts $lef [rect_line $rect]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set name [$layer getName]
  set gap [$layer getSpacing]
  set cutouts {}
  if {[dict exists $pin_boxes $name]} {
    foreach rect [dict get $pin_boxes $name] {
      lassign $rect x1 y1 x2 y2
      lappend cutouts [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]]
    }
  }
  set rectangles [outline_rectangles $cutouts]
  puts $lef "    LAYER $name ;"
  foreach rect $rectangles {
    puts $lef [rect_line $rect]
  }
  puts [format "obstruction %-10s %5d rectangles around %4d pin shapes" $name [llength $rectangles] [llength $cutouts]]
}
puts $lef "  END"
puts $lef "END glaze_brx"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "pins [llength $pins]"
dict for {kind values} $antenna_ranges {
  puts [format "antenna %-11s %4d pins %9.4f to %9.4f um2" $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
