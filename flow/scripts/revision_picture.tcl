# ==============================================================================
# revision_picture.tcl
# Layout picture of the metal revision
# ==============================================================================

# openroad -no_init -exit flow/scripts/revision_picture.tcl, with
# PICTURE_ODB, PICTURE_USED (the used-spare list), PICTURE_NETS (the
# changed nets) and PICTURE_PNG set; QT_QPA_PLATFORM=offscreen lets it run
# without a display.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# Used spares from the list, every other spare, and the changed nets
set used {}
set channel [open $::env(PICTURE_USED) r]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} {
      error "revision picture: no spare $name"
    }
    lappend used $name
  }
}
close $channel
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0} {
    lappend spares [$inst getName]
  }
}
set nets {}
set channel [open $::env(PICTURE_NETS) r]
foreach name [split [string trim [read $channel]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "revision picture: no net $name"
  }
  lappend nets $name
}
close $channel

set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set label_x [expr {0.78 * [$die xMax] / $micron}]
set label_y [expr {0.20 * [$die yMax] / $micron}]

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  foreach name $spares {
    gui::highlight_inst $name 4
  }
  foreach name $used {
    gui::highlight_inst $name 1
  }
  foreach name $nets {
    gui::highlight_net $name 1
  }
  add_label -position [list $label_x $label_y] -anchor "left center" -color #ff0000 -size 10 \
    "Spare cells left ([llength $spares])"
  add_label -position [list $label_x [expr {$label_y - 40}]] -anchor "left center" -color #ffff00 -size 10 \
    "Used spares ([llength $used]), changed nets"
  save_image -width 900 $::env(PICTURE_PNG)
}
gui::show $view false
