# ==============================================================================
# macros.tcl
# Memory strips on the south and north edges
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [brx_geometry]
set halo [dict get $geometry halo]
lassign [dict get $geometry memory_size] memory_width memory_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The memory pins lie on the macro's south edge (R0). The symbol strip is
# mirrored (MX) so its pins face north into the core, and the byte strip
# keeps R0 so its pins face south.
proc place_strip {names strip orientation memory_width halo} {
  lassign $strip left bottom
  set x $left
  foreach name $names {
    place_macro -macro_name $name -location [list $x $bottom] -orientation $orientation
    set x [expr {$x + $memory_width + 2 * $halo}]
  }
}

# Strips by role
# The wrappers are found by the instance name of their macro, and the strip
# membership by the wrapper's name.
set symbol_memories {}
set byte_memories {}
foreach inst [brx_memories] {
  set name [$inst getName]
  switch -glob $name {
    *sym* { lappend symbol_memories $name }
    *byte* { lappend byte_memories $name }
    default { error "memory $name belongs to neither strip" }
  }
}
if {[llength $symbol_memories] != 2 || [llength $byte_memories] != 2} {
  error "expected two symbol and two byte memories: $symbol_memories $byte_memories"
}

place_strip $symbol_memories [dict get $geometry symbol_strip] MX $memory_width $halo
place_strip $byte_memories   [dict get $geometry byte_strip]   R0 $memory_width $halo

# Halos and fixed status
foreach inst [brx_memories] {
  $inst setPlacementStatus FIRM
  set width [expr {int($halo * $dbu)}]
  odb::dbBox_create $inst $width $width $width $width
}
