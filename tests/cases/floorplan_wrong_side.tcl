# ==============================================================================
# floorplan_wrong_side.tcl
# Bad floorplan case: a sample pin on the north edge
# ==============================================================================

# Run by check_floorplan.tcl as CHECK_PREPARE on a copy in memory. The check
# must fail on "pin side smp0_*".
set block [ord::get_db_block]
set height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name smp0_valid -layer Metal2 -location [list 1400.16 [expr {$height - 0.5}]] -pin_size {0.24 1.0}
