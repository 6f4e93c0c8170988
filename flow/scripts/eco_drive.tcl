# ==============================================================================
# eco_drive.tcl
# Buffers for slow drivers on setup paths
# ==============================================================================

# Each output pin on the worst path to an endpoint below the margin, whose
# slew at the slow corner is over the limit given, gets a buffer of the
# given cell beside its driver, which then drives only that buffer. Such a
# pin is a weak cell on a long wire: on netlist 2b2d49a the routed database
# missed setup by 0.208 ns behind one sg13g2_o21ai_1, the only size of that
# gate, driving 63 fF at 0.968 ns of slew (under the 1.05 ns data limit),
# which neither resizing nor the repair's own buffering reached. Returns the
# number of buffers.
proc eco_drive_buffers {margin slew_limit cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      set name [get_full_name $pin]
      if {[lsearch -exact $drivers $name] < 0} {
        lappend drivers $name
      }
    }
  }
  set index 0
  foreach name $drivers {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    puts [format "ECO drive buffer %d: %s (%s), slew %.3f ns" $index $name \
      [[[$iterm getInst] getMaster] getName] [get_property [get_pins $name] slew_max]]
    insert_buffer -buffer_cell $cell -buffer_name eco_drive_buffer_$index \
      -net_name eco_drive_net_$index -net [sta::find_net [[$iterm getNet] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
  return $index
}
