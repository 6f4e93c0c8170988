# ==============================================================================
# netlist.tcl
# Final netlist of the routed macro
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_NETLIST

read_db $::env(VIEWS_ODB)

# Fill, tap and end cells have no logic and no Liberty arcs, so they stay
# out. Antenna diodes stay in, because they load their nets and the SPEF
# names their pins.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set left_out {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in $physical_types} {
      lappend left_out [$master getName]
    }
  }
}

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $left_out} {
    dict incr counts $name
  }
}

set netlist $::env(VIEWS_NETLIST)
write_verilog -remove_cells $left_out $netlist.body

# Header naming the generator and what was left out
set out [open $netlist w]
puts $out "// glaze_brx.v, written by flow/views/netlist.tcl (OpenROAD write_verilog)"
puts $out "// from [file normalize $::env(VIEWS_ODB)]."
puts $out "// Supply pins are not written. Physical-only cells left out:"
dict for {name count} $counts {
  puts $out [format "//   %-20s %7d" $name $count]
}
set body [open $netlist.body]
fcopy $body $out
close $body
close $out
file delete $netlist.body

dict for {name count} $counts {
  puts [format "left out %-20s %7d" $name $count]
}
