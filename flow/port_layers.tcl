# ----------------------------------------------------------------------------
# port_layers.tcl : signal ports on Metal5 of their bond pads
# ----------------------------------------------------------------------------

# The pad ring puts each port on the TopMetal2 face of its bond pad. Signals
# keep to Metal1 to Metal5, so each signal port is moved to Metal5 of the
# same bond pad, which carries the pad's metal on every layer from Metal2 up.
# Supply ports stay on TopMetal2 with the grid.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      if {[string match TopMetal* $layer]} {
        odb::dbBox_create $pin $metal5 $x_min $y_min $x_max $y_max
        incr moved
      } else {
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
      }
    }
    $pin setPlacementStatus $status
  }
}
puts "Port layers: $moved signal port shapes moved to Metal5"
