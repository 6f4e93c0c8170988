# ==============================================================================
# check_abstract.tcl
# LEF abstract against the database outline and ports
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_LEF, VIEWS_CELL_LEFS (the cell and
# memory LEFs that the flow reads)

foreach path [list $::env(VIEWS_ODB) $::env(VIEWS_LEF) {*}$::env(VIEWS_CELL_LEFS)] {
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
      dict set pins $pin {direction {} use {} shapes {} antenna {}}
      lappend context pin
    }
    {^pin\|DIRECTION (\S+) ;$} { dict set pins $pin direction [lindex $match 1] }
    {^pin\|USE (\S+) ;$} { dict set pins $pin use [lindex $match 1] }
    {^pin\|ANTENNAMODEL OXIDE1 ;$} {}
    {^pin\|ANTENNA(GATE|DIFF)AREA (\S+) LAYER (\S+) ;$} {
      set kind [string tolower [lindex $match 1]]
      if {[dict exists $pins $pin antenna $kind]} {
        fail "LEF pin $pin gives its $kind area twice"
      }
      dict set pins $pin antenna $kind [list [lindex $match 2] [lindex $match 3]]
    }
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

# ------------------------------------------------------------------------------
# Obstructed layers
# ------------------------------------------------------------------------------

# Cells and signals use Metal1 to Metal5, and the supply straps and pins add
# their own layers. Each of these layers must be obstructed over the whole L
# except a gap of one spacing around its pins, which is checked by area: the
# rectangles may not overlap, and they must cover the L less at most the
# pins' gaps.
set tech [ord::get_db_tech]
set used_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend used_layers [[$box getTechLayer] getName]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend used_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
set used_layers [lsort -unique $used_layers]

proc clipped_area {rect bbox} {
  lassign $rect x1 y1 x2 y2
  lassign $bbox bx1 by1 bx2 by2
  set width  [expr {min($x2, $bx2) - max($x1, $bx1)}]
  set height [expr {min($y2, $by2) - max($y1, $by1)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

foreach layer $used_layers {
  set rects {}
  foreach obstruction $obstructions {
    if {[lindex $obstruction 0] eq $layer} {
      lappend rects [lindex $obstruction 1]
    }
  }
  if {[llength $rects] == 0} {
    fail "no obstruction on $layer"
    continue
  }
  set covered 0.0
  foreach rect $rects {
    set covered [expr {$covered + [clipped_area $rect $bbox]}]
  }
  set overlapping {}
  for {set i 0} {$i < [llength $rects]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $rects]} {incr j} {
      if {[overlaps [lindex $rects $i] [lindex $rects $j]]} {
        lappend overlapping "$i and $j"
      }
    }
  }
  if {[llength $overlapping] > 0} {
    fail "$layer obstruction rectangles overlap in [llength $overlapping] pairs, first [lindex $overlapping 0]"
  }
  set gap [[$tech findLayer $layer] getSpacing]
  set gaps 0.0
  dict for {name data} $pins {
    foreach shape [dict get $data shapes] {
      lassign $shape pin_layer rect
      if {$pin_layer eq $layer} {
        lassign $rect x1 y1 x2 y2
        set gaps [expr {$gaps + [clipped_area [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] \
          [expr {$x2 + $gap}] [expr {$y2 + $gap}]] $bbox]}]
      }
    }
  }
  set open [expr {$outline_area - $covered}]
  if {$open < -0.5 || $open > $gaps + 0.5} {
    fail [format "%s obstruction leaves %.1f um2 of the L open, the pins' gaps are %.1f um2" \
      $layer [expr {$open / double($dbu * $dbu)}] [expr {$gaps / double($dbu * $dbu)}]]
  }
  puts [format "obstructed %-9s %4d rectangles, %8.1f um2 of the L open, pins' gaps %8.1f um2" \
    $layer [llength $rects] [expr {$open / double($dbu * $dbu)}] [expr {$gaps / double($dbu * $dbu)}]]
}

# No shape on TopMetal2, which belongs to the chip
foreach shape $shapes {
  if {[string match "* TopMetal2" [lindex $shape 0]]} {
    fail "[lindex $shape 0] on the chip's layer"
  }
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The pin records are used up below, so the antenna data and pin layers are
# kept aside for the antenna section.
set lef_antenna {}
set lef_layers {}
dict for {name data} $pins {
  dict set lef_antenna $name [dict get $data antenna]
  dict set lef_layers $name [lsort -unique [lmap shape [dict get $data shapes] { lindex $shape 0 }]]
}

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
# Antenna areas
# ------------------------------------------------------------------------------

# The areas are summed afresh from the cell LEFs over every cell pin on the
# port's net. A cell pin that gives its gate area on several layers counts its
# largest entry, as OpenROAD's antenna checker does.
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

set antenna_ranges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $lef_antenna $name]} {
    continue
  }
  set found [dict get $lef_antenna $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[dict size $found] > 0} {
      fail "supply pin $name carries antenna data"
    }
    continue
  }

  set expected {gate 0.0 diff 0.0}
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    set cell_pin [[$iterm getMTerm] getName]
    if {![dict exists $cell_areas $cell]} {
      fail "$cell on port $name is in none of the cell LEFs"
      continue
    }
    foreach kind {gate diff} {
      if {[dict exists $cell_areas $cell $cell_pin $kind]} {
        dict set expected $kind [expr {[dict get $expected $kind] + [dict get $cell_areas $cell $cell_pin $kind]}]
      }
    }
  }

  set required [expr {[$bterm getIoType] eq "INPUT" ? "gate" : "diff"}]
  if {![dict exists $found $required]} {
    fail "pin $name has no ANTENNA[string toupper $required]AREA"
  }
  set pin_layer [lindex [dict get $lef_layers $name] 0]
  foreach kind {gate diff} {
    set area [dict get $expected $kind]
    if {![dict exists $found $kind]} {
      if {$area > 0.0 && $kind ne $required} {
        fail "pin $name has no ANTENNA[string toupper $kind]AREA, the database reaches $area um2"
      }
      continue
    }
    lassign [dict get $found $kind] value layer
    if {abs($value - $area) > 1e-5} {
      fail "pin $name ANTENNA[string toupper $kind]AREA $value differs from the database's $area um2"
    }
    if {$layer ne $pin_layer} {
      fail "pin $name gives its $kind area on $layer, not on its pin layer $pin_layer"
    }
    dict lappend antenna_ranges "[$bterm getIoType] $kind" $value
  }
}
dict for {kind values} $antenna_ranges {
  puts [format "antenna    %-11s %4d pins %9.4f to %9.4f um2" $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "ABSTRACT FAIL, $failures found"
  exit 1
}
puts "ABSTRACT PASS"
