# Picture of a layout from its DEF, without the supply grid

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The display controls work only inside the window, so the picture is taken there.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(PICTURE_WIDTH)]} {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
  } else {
    save_image -resolution 0.05 $::env(PICTURE_FILE)
  }
} false
