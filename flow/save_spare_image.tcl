# ----------------------------------------------------------------------------
# save_spare_image.tcl : picture of the spare-cell clusters
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Cells and macros only, the spares highlighted
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal*" visible false
  gui::set_display_controls "Layers/Via*" visible false
  gui::set_display_controls "Layers/TopMetal*" visible false
  gui::set_display_controls "Layers/TopVia*" visible false
  gui::clear_highlights -1
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    append view "\ngui::highlight_inst [$inst getName] 0"
  }
}
append view "\nsave_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)"

# The picture needs the window, which a batch session opens only for this.
gui::show $view false
