# ==============================================================================
# abstract.tcl
# LEF abstract of the L-shaped macro
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_LEF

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
# Pins and layers in use
# ------------------------------------------------------------------------------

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
  lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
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
foreach pin [lsort -index 0 -dictionary $pins] {
  lassign $pin name direction type shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE [dict get $uses $type] ;"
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
