# ==============================================================================
# pins_moved_output.tcl
# Database with one chained east output moved
# ==============================================================================

# Inputs by environment: PINS_GOOD_ODB, PINS_BAD_ODB, PINS_MOVED (a port)
# The pin moves up by one Metal3 track (0.42 um), so it no longer lines up
# with its west input.

read_db $::env(PINS_GOOD_ODB)

set bterm [[ord::get_db_block] findBTerm $::env(PINS_MOVED)]
if {$bterm eq "NULL"} {
  error "no port $::env(PINS_MOVED)"
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width  [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 0.42}]

place_pin -pin_name $::env(PINS_MOVED) -layer [[$box getTechLayer] getName] -location [list $x $y] \
  -pin_size [list $width $height]
write_db $::env(PINS_BAD_ODB)
puts "$::env(PINS_BAD_ODB): $::env(PINS_MOVED) moved up by 0.42 um"
