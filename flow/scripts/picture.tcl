# ==============================================================================
# picture.tcl
# Layout picture of a saved database
# ==============================================================================

# openroad -no_init -exit flow/scripts/picture.tcl, with PICTURE_ODB and
# PICTURE_PNG set; QT_QPA_PLATFORM=offscreen lets it run without a display.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# Spare cells, highlighted and named in the notch
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set label_x [expr {0.78 * [$die xMax] / $micron}]
set label_y [expr {0.16 * [$die yMax] / $micron}]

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
  if {[llength $spares]} {
    add_label -position [list $label_x $label_y] -anchor "left center" -color #ff0000 -size 10 \
      "Spare clusters ([llength $spares] cells)"
  }
  save_image -width 900 $::env(PICTURE_PNG)
}
gui::show $view false
