# ----------------------------------------------------------------------------
# save_patch_image.tcl : picture of a metal revision's spares and nets
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

# Cells dimmed to their outlines; the patched spares and every net on their
# pins highlighted
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::clear_highlights -1
}
foreach name $::env(PATCH_SPARES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "save_patch_image: no instance $name"
    exit 1
  }
  append view "\ngui::highlight_inst $name 0"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      append view "\ngui::highlight_net {[$net getName]} 1"
    }
  }
}
append view "\nsave_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)"

# The picture needs the window, which a batch session opens only for this.
gui::show $view false
