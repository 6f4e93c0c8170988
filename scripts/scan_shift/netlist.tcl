# ==============================================================================
# netlist.tcl
# Stage netlist and scan chain lengths from a database
# ==============================================================================

# Usage: openroad -no_init -exit scripts/scan_shift/netlist.tcl
# Inputs by environment: SCAN_ODB (database), SCAN_OUT (output folder),
# SCAN_EDIT (optional Tcl run on the database after the chains are traced).

set odb_path $::env(SCAN_ODB)
set out_dir  $::env(SCAN_OUT)
if {![file readable $odb_path]} {
  error "no database at $odb_path"
}
file mkdir $out_dir

read_db $odb_path
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

# Each chain is walked back from its scan_out port to its scan_in port. Hold
# repair puts buffers and delay cells on the shift paths, so those are
# passed through. Any other cell on the way means a broken chain.
proc trace_chain {block index} {
  set source "scan_in\[$index\]"
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  set limit [llength [$block getInsts]]
  while {1} {
    if {$net eq "NULL"} {
      error "chain $index is open after [llength $flops] flops"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports {}
      foreach term [$net getBTerms] {
        lappend ports [$term getName]
      }
      if {$source ni $ports} {
        error "chain $index starts at [join $ports] instead of $source"
      }
      return $flops
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master findMTerm SCD] ne "NULL" && $pin eq "Q"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $index passes through [$inst getName] ([$master getName] pin $pin)"
    }
    if {[llength $flops] > $limit} {
      error "chain $index loops"
    }
  }
}

set chains {}
set table [open $out_dir/chains.txt w]
for {set index 0} {$index < 8} {incr index} {
  set flops [trace_chain $block $index]
  dict set chains $index $flops
  puts $table "$index [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts [format "chain %d  %5d flops" $index [llength $flops]]
}
close $table

# Every scan flop must lie on one chain, and on one only.
set stitched {}
dict for {index flops} $chains {
  foreach inst $flops {
    if {[dict exists $stitched $inst]} {
      error "[$inst getName] lies on chains [dict get $stitched $inst] and $index"
    }
    dict set stitched $inst $index
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {[dict size $stitched] != $scan_flops} {
  error "chains hold [dict size $stitched] flops, the database $scan_flops scan flops"
}
puts "chains hold all $scan_flops scan flops"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

write_verilog $out_dir/glaze_brx.v
puts "netlist written to $out_dir/glaze_brx.v"
