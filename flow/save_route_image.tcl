# ----------------------------------------------------------------------------
# save_route_image.tcl : picture of the routed chip
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Signal routes on Metal2 to Metal5. Metal1, the grid, the fill cells, the
# tracks and the rows would hide them.
set view {
  gui::fit
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Rows/*" visible false
  gui::set_display_controls "Misc/GCell grid" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/Via1" visible false
  gui::set_display_controls "Layers/TopMetal*" visible false
  gui::set_display_controls "Layers/TopVia*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
}
append view "\nsave_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)"

# The picture needs the window, which a batch session opens only for this.
gui::show $view false
