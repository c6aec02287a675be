# ----------------------------------------------------------------------------
# save_image.tcl : picture of the placed chip
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Everything below the top metals, whose mesh would hide the cells
set view {
  gui::fit
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Layers/TopMetal*" visible false
  gui::set_display_controls "Layers/TopVia*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
}
append view "\nsave_image -resolution 4.0 $::env(IMAGE)"

# The picture needs the window, which a batch session opens only for this.
gui::show $view false
