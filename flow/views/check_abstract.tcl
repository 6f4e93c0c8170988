# ==============================================================================
# check_abstract.tcl
# LEF abstract against the database outline and ports
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_LEF

foreach path [list $::env(VIEWS_ODB) $::env(VIEWS_LEF)] {
  if {![file readable $path]} {
    puts "ABSTRACT FAIL cannot read $path"
    exit 1
  }
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# ------------------------------------------------------------------------------
# Outline and notch from the database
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
set bbox [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set outline_area 0
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x1 y1
  lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
  set outline_area [expr {$outline_area + $x1 * $y2 - $x2 * $y1}]
}
set outline_area [expr {abs($outline_area) / 2}]

proc inside_outline {x y} {
  global outline
  set inside 0
  set count [llength $outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] x1 y1
    lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y)} {
      if {$x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)} {
        set inside [expr {!$inside}]
      }
    }
  }
  return $inside
}

# The notch is every cell of the outline's grid that lies inside the bounding
# box and outside the polygon.
set xs {}
set ys {}
foreach point $outline {
  lappend xs [lindex $point 0]
  lappend ys [lindex $point 1]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set notch {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs $i+1]
    set y1 [lindex $ys $j]
    set y2 [lindex $ys $j+1]
    if {![inside_outline [expr {0.5 * ($x1 + $x2)}] [expr {0.5 * ($y1 + $y2)}]]} {
      lappend notch [list $x1 $y1 $x2 $y2]
    }
  }
}
if {[llength $notch] == 0} {
  fail "the database outline has no notch"
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}]
}

proc within {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# Only the statements that an abstract of this macro needs are accepted. Any
# other line stops the check, so nothing is skipped unread.
proc dbu_of {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

set lef_file [open $::env(VIEWS_LEF)]
set number 0
set context {}
set size {}
set pins {}
set obstructions {}
set macros 0
set pin ""
set layer ""
while {[gets $lef_file line] >= 0} {
  incr number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  set where [lindex $context end]
  set parsed 1
  switch -regexp -matchvar match -- "$where|$text" {
    {^\|VERSION \S+ ;$} -
    {^\|BUSBITCHARS \S+ ;$} -
    {^\|DIVIDERCHAR \S+ ;$} -
    {^units\|DATABASE MICRONS (\d+) ;$} {
      if {[llength $match] > 1 && [lindex $match 1] != $dbu} {
        fail "LEF database unit [lindex $match 1] differs from the database's $dbu"
      }
    }
    {^\|UNITS$} { lappend context units }
    {^units\|END UNITS$} { set context [lrange $context 0 end-1] }
    {^\|MACRO (\S+)$} {
      if {[lindex $match 1] ne [$block getName]} {
        fail "LEF macro [lindex $match 1] is not [$block getName]"
      }
      incr macros
      lappend context macro
    }
    {^macro\|CLASS BLOCK ;$} -
    {^macro\|FOREIGN \S+ \S+ \S+ ;$} -
    {^macro\|ORIGIN 0 0 ;$} -
    {^macro\|SYMMETRY [XYR90 ]+ ;$} {}
    {^macro\|SIZE (\S+) BY (\S+) ;$} {
      set size [list [dbu_of [lindex $match 1]] [dbu_of [lindex $match 2]]]
    }
    {^macro\|PIN (\S+)$} {
      set pin [lindex $match 1]
      if {[dict exists $pins $pin]} {
        fail "LEF pin $pin appears twice"
      }
      dict set pins $pin {direction {} use {} shapes {}}
      lappend context pin
    }
    {^pin\|DIRECTION (\S+) ;$} { dict set pins $pin direction [lindex $match 1] }
    {^pin\|USE (\S+) ;$} { dict set pins $pin use [lindex $match 1] }
    {^pin\|PORT$} { lappend context port }
    {^(port|obs)\|LAYER (\S+) ;$} { set layer [lindex $match 2] }
    {^port\|RECT (\S+) (\S+) (\S+) (\S+) ;$} {
      set rect [lmap value [lrange $match 1 4] { dbu_of $value }]
      dict with pins $pin {
        lappend shapes [list $layer $rect]
      }
    }
    {^obs\|RECT (\S+) (\S+) (\S+) (\S+) ;$} {
      lappend obstructions [list $layer [lmap value [lrange $match 1 4] { dbu_of $value }]]
    }
    {^(port|obs)\|END$} {
      set context [lrange $context 0 end-1]
      set layer ""
    }
    {^pin\|END (\S+)$} {
      if {[lindex $match 1] ne $pin} {
        set parsed 0
      }
      set context [lrange $context 0 end-1]
    }
    {^macro\|OBS$} { lappend context obs }
    {^macro\|END (\S+)$} { set context [lrange $context 0 end-1] }
    {^\|END LIBRARY$} { lappend context library_end }
    default { set parsed 0 }
  }
  if {!$parsed} {
    puts "ABSTRACT FAIL unparsed LEF line $number: $text"
    exit 1
  }
}
close $lef_file
if {$context ne "library_end" || $macros != 1} {
  puts "ABSTRACT FAIL LEF ends inside [lindex $context end] or holds $macros macros"
  exit 1
}

# ------------------------------------------------------------------------------
# Size and overlap shape
# ------------------------------------------------------------------------------

lassign $bbox bx1 by1 bx2 by2
if {$size ne [list [expr {$bx2 - $bx1}] [expr {$by2 - $by1}]]} {
  fail "SIZE $size is not the die's bounding box"
}

set overlap {}
foreach obstruction $obstructions {
  lassign $obstruction layer rect
  if {$layer eq "OVERLAP"} {
    lappend overlap $rect
  }
}
set overlap_area 0
foreach rect $overlap {
  lassign $rect x1 y1 x2 y2
  set overlap_area [expr {$overlap_area + ($x2 - $x1) * ($y2 - $y1)}]
}
for {set i 0} {$i < [llength $overlap]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $overlap]} {incr j} {
    if {[overlaps [lindex $overlap $i] [lindex $overlap $j]]} {
      fail "OVERLAP rectangles $i and $j overlap each other"
    }
  }
}
if {$overlap_area != $outline_area} {
  fail "OVERLAP covers [expr {$overlap_area / double($dbu * $dbu)}] um2, the L is [expr {$outline_area / double($dbu * $dbu)}] um2"
}
puts [format "overlap    %3d rectangles %12.1f um2, L %12.1f um2" [llength $overlap] \
  [expr {$overlap_area / double($dbu * $dbu)}] [expr {$outline_area / double($dbu * $dbu)}]]

# ------------------------------------------------------------------------------
# Nothing in the notch
# ------------------------------------------------------------------------------

# Touching the notch's edge is allowed. Sharing area with it is not.
set shapes {}
foreach obstruction $obstructions {
  lappend shapes [list "OBS [lindex $obstruction 0]" [lindex $obstruction 1]]
}
dict for {name data} $pins {
  foreach shape [dict get $data shapes] {
    lappend shapes [list "PIN $name [lindex $shape 0]" [lindex $shape 1]]
  }
}
set inside_notch 0
foreach shape $shapes {
  lassign $shape label rect
  if {![within $rect $bbox]} {
    fail "$label [lmap value $rect { expr {$value / double($dbu)} }] lies outside the bounding box"
  }
  foreach piece $notch {
    if {[overlaps $rect $piece]} {
      fail "$label [lmap value $rect { expr {$value / double($dbu)} }] reaches into the notch"
      incr inside_notch
    }
  }
}
puts [format "notch      %3d rectangles, %d of %d shapes inside it" [llength $notch] $inside_notch [llength $shapes]]

# Routing obstructions on every layer that carries cells and signals, and
# no shape on TopMetal2, which belongs to the chip.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {[lsearch -index 0 $obstructions $layer] < 0} {
    fail "no obstruction on $layer"
  }
}
foreach shape $shapes {
  if {[string match "* TopMetal2" [lindex $shape 0]]} {
    fail "[lindex $shape 0] on the chip's layer"
  }
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set signal_ports 0
set supply_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if {![dict exists $pins $name]} {
    fail "port $name has no LEF pin"
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  set found [dict get $pins $name shapes]
  if {[lsort $expected] ne [lsort $found]} {
    fail "pin $name shapes [lsort $found] differ from the database's [lsort $expected]"
  }
  if {[dict get $pins $name direction] ne [$bterm getIoType]} {
    fail "pin $name direction [dict get $pins $name direction] is not [$bterm getIoType]"
  }
  if {$type in {POWER GROUND}} {
    incr supply_ports
    if {[dict get $pins $name use] ne $type} {
      fail "supply pin $name has USE [dict get $pins $name use], not $type"
    }
    foreach shape $found {
      if {[lindex $shape 0] ne "TopMetal1"} {
        fail "supply pin $name has a shape on [lindex $shape 0]"
      }
    }
  } else {
    incr signal_ports
  }
  dict unset pins $name
}
dict for {name data} $pins {
  fail "LEF pin $name is no port of the database"
}
if {$supply_ports != 2} {
  fail "expected the VDD and VSS supply pins, found $supply_ports"
}
if {$signal_ports == 0} {
  fail "no signal ports in the database"
}
puts "ports      $signal_ports signal, $supply_ports supply"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "ABSTRACT FAIL, $failures found"
  exit 1
}
puts "ABSTRACT PASS"
