# ----------------------------------------------------------------------------
# revision_cells.tcl : hold the revision code's tie pairs
# ----------------------------------------------------------------------------

# The floorplan step removes the open cell of each pair as dead logic and
# then gives every tie load a tie cell of its own, so the 16 cells are marked
# dont_touch before either runs. Their bit nets are marked too, so that
# repair never puts a buffer between a tie cell and its load.

set block [ord::get_db_block]

set revision_cells {}
foreach inst [$block getInsts] {
  if {[regexp {/u_rev/g_bit\[[0-7]\]\.u_(hi|lo)$} [string map {\\ {}} [$inst getName]]]} {
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] != 16} {
  utl::error FLW 70 "Expected 16 revision tie cells, found [llength $revision_cells]."
}

set bit_nets 0
foreach inst $revision_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      $net setDoNotTouch 1
      incr bit_nets
    }
  }
}
if {$bit_nets != 8} {
  utl::error FLW 71 "Expected 8 revision bit nets, found $bit_nets."
}
puts "Revision cells: 16 tie cells and 8 bit nets set dont_touch"
