# ----------------------------------------------------------------------------
# global_place_post.tcl : after the timing-driven global placement
# ----------------------------------------------------------------------------

# The scan chains are stitched by location first, so the spare flops that
# the next script adds stay out of them.
source $::env(CHIP_FLOW_DIR)/scan_stitch.tcl
source $::env(CHIP_FLOW_DIR)/spare_cells.tcl

# ----------------------------------------------------------------------------
# Readout root
# ----------------------------------------------------------------------------

# The placer leaves the divider and the readout mux where their few data
# pins pull them, a millimetre from the clk_core pad and far from the middle
# of the readout clock's sinks. The divider, the inverter that toggles it and
# the mux move to the centre of those sinks, so that the readout tree starts
# amid them and the long wire is the one from the pad, driven by a buffer of
# its own (flow/clock_tree.tcl). They move here, ahead of repair, so that the
# divider's reset is buffered for its new place.
set block  [ord::get_db_block]
set rd_mux [$block findInst {u_core\/u_clkrst\/u_mux_rd\/u_cell}]
if {$rd_mux eq "NULL"} {
  set rd_mux [$block findInst u_core/u_clkrst/u_mux_rd/u_cell]
}
set rd_net [[$rd_mux findITerm X] getNet]
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$rd_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
}
set divider_net [[$rd_mux findITerm A0] getNet]
set root_cells [list $rd_mux]
foreach iterm [$divider_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set divider [$iterm getInst]
    lappend root_cells $divider
  }
}
foreach iterm [$divider getITerms] {
  if {[[$iterm getMTerm] getName] ne "D" || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$iterm getNet] getITerms] {
    set toggle [$driver getInst]
    if {[$driver isOutputSignal] && [string match sg13g2_inv_* [[$toggle getMaster] getName]]
        && [[$toggle findITerm A] getNet] eq $divider_net} {
      lappend root_cells $toggle
    }
  }
}
foreach inst $root_cells {
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
puts [format "Readout root: %d cells to (%.0f, %.0f), the centre of %d sinks" [llength $root_cells] \
  [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}] $count]

# ----------------------------------------------------------------------------
# Revision code pairs
# ----------------------------------------------------------------------------

# Each bit's tiehi and tielo cells go side by side in one row, tiehi on the
# left, where global placement put the cell that drives the bit net. Both
# are fixed, so that no later legalization parts them. A metal revision then
# turns a bit by moving the load's connection to the neighbour cell.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pairs [dict create]
set revision_cells 0
foreach inst [$block getInsts] {
  if {[regexp {/u_rev/g_bit\[([0-7])\]\.u_(hi|lo)$} [string map {\\ {}} [$inst getName]] -> bit kind]} {
    dict set pairs $bit $kind $inst
    incr revision_cells
  }
}
if {[dict size $pairs] != 8 || $revision_cells != 16} {
  utl::error FLW 72 "Expected 8 revision tie pairs, found $revision_cells cells in [dict size $pairs] bits."
}

# Where a pair may not stand: the matrix region, placement blockages and
# fixed cells. Rows are already cut under the SRAMs and their halos.
set taken {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set core_xl [[$block getCoreArea] xMin]
set core_yl [[$block getCoreArea] yMin]

# Orientation of the row that holds the span, or "" if none holds it or
# the span touches a taken box
proc pair_row {xl yl xh yh} {
  set orient ""
  foreach row $::revision_rows {
    lassign $row rxl ryl rxh ryh row_orient
    if {$ryl == $yl && $rxl <= $xl && $xh <= $rxh} {
      set orient $row_orient
      break
    }
  }
  if {$orient eq ""} {
    return ""
  }
  foreach box $::revision_taken {
    lassign $box bxl byl bxh byh
    if {$xl < $bxh && $xh > $bxl && $yl < $byh && $yh > $byl} {
      return ""
    }
  }
  return $orient
}
set ::revision_rows  $row_boxes
set ::revision_taken $taken

foreach bit [lsort -integer [dict keys $pairs]] {
  set hi [dict get $pairs $bit hi]
  set lo [dict get $pairs $bit lo]
  set drivers {}
  foreach {inst pin} [list $hi L_HI $lo L_LO] {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend drivers $inst
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 73 "Revision bit $bit: [llength $drivers] of its tie cells drive a load, not one."
  }
  set driver [lindex $drivers 0]
  set box [$driver getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set hi_w [[$hi getMaster] getWidth]
  set width [expr {$hi_w + [[$lo getMaster] getWidth]}]

  # Nearest free span on the site grid, searched outwards over 10 rows and
  # 80 sites each way
  set x0 [expr {$core_xl + round(($cx - $width / 2 - $core_xl) / double($site_w)) * $site_w}]
  set y0 [expr {$core_yl + round(($cy - $row_h / 2 - $core_yl) / double($row_h)) * $row_h}]
  set spots {}
  for {set j -10} {$j <= 10} {incr j} {
    for {set i -80} {$i <= 80} {incr i} {
      lappend spots [list [expr {hypot($i * $site_w, $j * $row_h)}] \
        [expr {$x0 + $i * $site_w}] [expr {$y0 + $j * $row_h}]]
    }
  }
  set place ""
  foreach spot [lsort -real -index 0 $spots] {
    lassign $spot distance x y
    set orient [pair_row $x $y [expr {$x + $width}] [expr {$y + $row_h}]]
    if {$orient ne ""} {
      set place [list $x $y $orient]
      break
    }
  }
  if {$place eq ""} {
    utl::error FLW 74 "Revision bit $bit: no free row span near ([expr {$cx / $dbu}], [expr {$cy / $dbu}])."
  }

  lassign $place x y orient
  foreach inst [list $hi $lo] left [list $x [expr {$x + $hi_w}]] {
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
  }
  lappend ::revision_taken [list $x $y [expr {$x + $width}] [expr {$y + $row_h}]]
  puts [format "Revision pair %d: tiehi at (%.2f, %.2f) %s, bit on %s, %.1f um from its global place" \
    $bit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient \
    [expr {$driver eq $hi ? "tiehi" : "tielo"}] [expr {hypot($x + $width / 2 - $cx, $y + $row_h / 2 - $cy) / $dbu}]]
}
