# ==============================================================================
# pin_table.tcl
# Signal pin table for the integration notes
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_PIN_TABLE

if {![file readable $::env(VIEWS_ODB)]} {
  puts "pin table: cannot read $::env(VIEWS_ODB)"
  exit 1
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Outline and notch edges in um
set die [$block getDieArea]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]
source [file join [file dirname [info script]] ../scripts/geometry.tcl]
lassign [dict get [brx_geometry] notch] notch_x notch_y

proc near {a b} {
  expr {abs($a - $b) < 0.01}
}

# ------------------------------------------------------------------------------
# One row a pin shape
# ------------------------------------------------------------------------------

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "pin table: [$bterm getName] has not exactly one shape"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[near $x1 0]} {
    set edge West
  } elseif {[near $x2 $die_x2]} {
    set edge East
  } elseif {[near $y2 $die_y2]} {
    set edge North
  } elseif {[near $y1 0]} {
    set edge South
  } elseif {[near $x2 $notch_x]} {
    set edge "Notch west"
  } elseif {[near $y1 $notch_y]} {
    set edge "Notch north"
  } else {
    puts "pin table: [$bterm getName] lies on no edge"
    exit 1
  }
  if {$edge in {West East "Notch west"}} {
    set offset [expr {($y1 + $y2) / 2}]
    set width  [expr {$y2 - $y1}]
    set depth  [expr {$x2 - $x1}]
  } else {
    set offset [expr {($x1 + $x2) / 2}]
    set width  [expr {$x2 - $x1}]
    set depth  [expr {$y2 - $y1}]
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  set name [$bterm getName]
  set bus $name
  set bit -1
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set name $bus
  }
  lappend rows [list $bus $bit $edge [[$box getTechLayer] getName] $offset $width $depth $direction]
}

# ------------------------------------------------------------------------------
# Buses by bit 0 and the highest bit
# ------------------------------------------------------------------------------

set ports {}
foreach row $rows {
  lassign $row bus bit edge layer offset width depth direction
  dict lappend ports $bus $row
}
set out [open $::env(VIEWS_PIN_TABLE) w]
puts $out [format "%-24s %-12s %-7s %-20s %-6s %-6s %s" Port Edge Layer "Offset (um)" Width Depth Dir]
set lines {}
dict for {bus members} $ports {
  set members [lsort -integer -index 1 $members]
  lassign [lindex $members 0] - low edge layer first width depth direction
  lassign [lindex $members end] - high - - last
  set previous -1
  foreach member $members {
    lassign $member - - other_edge other_layer other_offset other_width other_depth
    if {$other_edge ne $edge || $other_layer ne $layer || ![near $other_width $width] || ![near $other_depth $depth]} {
      puts "pin table: $bus is not on one edge and layer with one width"
      exit 1
    }
    if {$other_offset <= $previous} {
      puts "pin table: the bits of $bus do not rise in order"
      exit 1
    }
    set previous $other_offset
  }
  if {$high < 0} {
    set name $bus
    set offsets [format "%.2f" $first]
  } else {
    set name "$bus\[$high:$low\]"
    set offsets [format "%.2f to %.2f" $first $last]
  }
  lappend lines [list $edge $first [format "%-24s %-12s %-7s %-20s %-6.2f %-6.2f %s" $name $edge $layer $offsets $width $depth $direction]]
}
set order {West East North South "Notch west" "Notch north"}
foreach edge $order {
  foreach line [lsort -real -index 1 [lsearch -all -inline -index 0 $lines $edge]] {
    puts $out [lindex $line 2]
  }
}
close $out
puts "pin table: [llength $rows] pins in [dict size $ports] ports written to $::env(VIEWS_PIN_TABLE)"
