# ==============================================================================
# picture.tcl
# Layout picture of a saved database
# ==============================================================================

# openroad -no_init -exit flow/scripts/picture.tcl, with PICTURE_ODB and
# PICTURE_PNG set; QT_QPA_PLATFORM=offscreen lets it run without a display.

read_db $::env(PICTURE_ODB)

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
  save_image -width 600 $::env(PICTURE_PNG)
}
gui::show $view false
