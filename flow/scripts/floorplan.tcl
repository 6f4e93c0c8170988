# ==============================================================================
# floorplan.tcl
# Notch keep-out and scan flop replacement
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [brx_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $geometry notch] notch_x notch_y
set width [dict get $geometry width]

# ------------------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------------------

# The notch lies outside the die polygon, so it has no rows. A hard
# placement blockage and an obstruction on every routing layer keep cells,
# wires and straps out of it as well. The obstructions stand 1 um off the
# notch's inner edges, so the sample pins there keep their spacing.
set clearance 1.0
set left   [expr {int(($notch_x + $clearance) * $dbu)}]
set top    [expr {int(($notch_y - $clearance) * $dbu)}]
set right  [expr {int($width * $dbu)}]

odb::dbBlockage_create $block [expr {int($notch_x * $dbu)}] 0 $right [expr {int($notch_y * $dbu)}]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $left 0 $right $top
  }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace fails on this platform once the grid exists. The chains are
# stitched after global placement by scan_stitch.tcl.
scan_replace
