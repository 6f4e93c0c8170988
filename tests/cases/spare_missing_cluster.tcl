# ==============================================================================
# spare_missing_cluster.tcl
# Bad case: one spare cluster gone, one gate input floating
# ==============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_g17_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

set gate [$block findInst spare_g05_nand1]
$gate setDoNotTouch 0
[$gate findITerm B] disconnect
