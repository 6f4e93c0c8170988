# ==============================================================================
# geometry.tcl
# Outline, notch and memory strip extents
# ==============================================================================

# Distances are in microns. The outline comes from the die polygon, so the
# hooks agree with whatever outline.tcl produced.

proc brx_geometry {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set die [$block getDieArea]
  set core [$block getCoreArea]
  dict set geometry width  [expr {[$die xMax] / double($dbu)}]
  dict set geometry height [expr {[$die yMax] / double($dbu)}]
  dict set geometry core   [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                                 [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

  # Notch corner
  # The one die vertex inside the bounding box is the notch's inner corner.
  set corner {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set corner [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  if {$corner eq ""} {
    error "the die has no notch"
  }
  dict set geometry notch $corner

  # Memory strips
  # Each strip holds two memories side by side with two halos between them,
  # flush with the core's west end.
  set memory [brx_memory_master]
  set memory_width  [expr {[$memory getWidth] / double($dbu)}]
  set memory_height [expr {[$memory getHeight] / double($dbu)}]
  set halo 20.0
  lassign [dict get $geometry core] core_left core_bottom core_right core_top
  set strip_right [expr {$core_left + 2 * $memory_width + 2 * $halo}]
  dict set geometry halo $halo
  dict set geometry memory_size [list $memory_width $memory_height]
  dict set geometry symbol_strip [list $core_left $core_bottom $strip_right [expr {$core_bottom + $memory_height}]]
  dict set geometry byte_strip   [list $core_left [expr {$core_top - $memory_height}] $strip_right $core_top]
  return $geometry
}

proc brx_memory_master {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [lsearch -exact $masters $master] < 0} {
      lappend masters $master
    }
  }
  if {[llength $masters] != 1} {
    error "expected one memory master, found [llength $masters]"
  }
  return [lindex $masters 0]
}

proc brx_memories {} {
  set memory [brx_memory_master]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $memory} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
