# ==============================================================================
# unit_picture.tcl
# Placement picture coloured by RTL unit
# ==============================================================================

# openroad -no_init -exit flow/scripts/unit_picture.tcl, with PICTURE_ODB and
# PICTURE_PNG set. QT_QPA_PLATFORM=offscreen lets it run without a display.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Highlight group, its colour, the legend text and the instance name
# prefixes. The first unit whose prefix matches takes the cell, so the
# equalizer's own units come before its control.
set units {
  {0  #00ff00 "Coefficient bank, channel 0" {u_core.u_equalizer.g_channel[0].u_bank.}}
  {7  #0000ff "Coefficient bank, channel 1" {u_core.u_equalizer.g_channel[1].u_bank.}}
  {2  #00ffff "Delay line, channel 0"       {u_core.u_equalizer.g_channel[0].u_line.}}
  {11 #008080 "Delay line, channel 1"       {u_core.u_equalizer.g_channel[1].u_line.}}
  {4  #ff0000 "MAC lane 0"                  {u_core.u_equalizer.u_lane0.}}
  {8  #ffa500 "MAC lane 1"                  {u_core.u_equalizer.u_lane1.}}
  {1  #ffff00 "Equalizer control"           {u_core.u_equalizer.}}
  {3  #ff00ff "Slicers"                     {u_core.g_slicer}}
  {13 #8b4513 "Impulse detectors"           {u_core.u_detector}}
  {10 #bfff00 "Symbol stores"               {u_byte_path0.u_store. u_byte_path1.u_store. u_sym0. u_sym1.}}
  {12 #ffc0cb "Byte packers"                {u_byte_path0.u_packer. u_byte_path1.u_packer.}}
  {6  #800080 "Register chain"              {u_chain. u_responder. u_regfile.}}
  {5  #008000 "Other units"                 {}}
}

proc unit_of_name {name} {
  foreach unit $::units {
    foreach prefix [lindex $unit 3] {
      if {[string first $prefix $name] == 0} { return [lindex $unit 0] }
    }
  }
  return [lindex $::units end 0]
}

# ------------------------------------------------------------------------------
# Cells named after their RTL path
# ------------------------------------------------------------------------------

# Flat synthesis keeps the RTL path only in the names of flops and clock
# gates. Combinational and repair cells are numbered.
set group {}
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[string first . $name] >= 0 || [string first \$ $name] >= 0} {
    dict set group $inst [unit_of_name $name]
  } else {
    lappend unnamed $inst
  }
}
set named_count [dict size $group]

# ------------------------------------------------------------------------------
# Numbered cells by their neighbours
# ------------------------------------------------------------------------------

# A numbered cell takes the unit that most of the cells on its nets already
# have. Nets over 32 pins (resets, scan enable) say nothing about a unit and
# are skipped. Three passes reach through short buffer chains.
for {set pass 0} {$pass < 3} {incr pass} {
  set found {}
  set still {}
  foreach inst $unnamed {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $group $neighbour]} { dict incr votes [dict get $group $neighbour] }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set found $inst $best
  }
  set group [dict merge $group $found]
  set unnamed $still
}
puts "unit_picture: $named_count named cells, [expr {[dict size $group] - $named_count}]\
  placed by their neighbours, [llength $unnamed] left grey"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The legend goes into the empty south-east notch.
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set legend_x [expr {(0.76 * [$die xMax]) / $micron}]
set legend_top [expr {(0.31 * [$die yMax]) / $micron}]
set legend_step [expr {(0.30 * [$die yMax]) / $micron / ([llength $units] + 1)}]

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  dict for {inst unit} $group { gui::highlight_inst [$inst getName] $unit }

  set line 0
  foreach unit $units {
    lassign $unit highlight colour text
    set y [expr {$legend_top - $line * $legend_step}]
    add_label -position [list $legend_x $y] -anchor "left center" -color $colour -size 9 $text
    incr line
  }
  set y [expr {$legend_top - $line * $legend_step}]
  add_label -position [list $legend_x $y] -anchor "left center" -color #a0a0a0 -size 9 "No unit found"

  save_image -width 900 $::env(PICTURE_PNG)
}
gui::show $view false
