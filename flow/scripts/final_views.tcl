# ==============================================================================
# final_views.tcl
# DEF of the final database
# ==============================================================================

# The flow's final report stops when it deletes the obstructions that the
# polygonal die reserves outside the L shape (ODB-1111), before it writes the
# DEF that the GDS merge reads. This writes the DEF from 6_final.odb and
# keeps the reserved obstructions.

read_db $::env(RESULTS_DIR)/6_final.odb

set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Deleted $removed routing obstructions"

write_def $::env(RESULTS_DIR)/6_final.def
