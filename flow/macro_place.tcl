# ----------------------------------------------------------------------------
# macro_place.tcl : SRAM slices, edge strips and matrix region
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_xl [expr {double([$core xMin]) / $dbu}]
set core_yl [expr {double([$core yMin]) / $dbu}]
set core_xh [expr {double([$core xMax]) / $dbu}]
set core_yh [expr {double([$core yMax]) / $dbu}]

set strip   $::env(EDGE_STRIP)
set channel $::env(SLICE_CHANNEL)
set edge_gap $::env(SLICE_EDGE_GAP)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Row grid, so that macro edges fall on site and row boundaries
set site   [[lindex [$block getRows] 0] getSite]
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h  [expr {double([$site getHeight]) / $dbu}]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# A flat netlist keeps the hierarchy in escaped names (u_core\/u_lbuf\/...).
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 11 "Expected one SRAM at $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Slices
# Each slice stands at its side of the core in its bus's corner: the
# latency-buffer SRAM next to the edge strip, the derandomizer SRAM inward,
# both with their pins facing the channel between them.
set slices {
  D west  south
  T east  north
  C east  south
}

set placed 0
foreach {slice side corner} $slices {
  set outer [find_sram "*u_lbuf/u_ram_[string tolower $slice]/u_mem"]
  set inner [find_sram "*u_derand/u_ram_[string tolower $slice]/u_mem"]
  set outer_w [expr {double([[$outer getMaster] getWidth]) / $dbu}]
  set outer_h [expr {double([[$outer getMaster] getHeight]) / $dbu}]
  set inner_w [expr {double([[$inner getMaster] getWidth]) / $dbu}]
  set inner_h [expr {double([[$inner getMaster] getHeight]) / $dbu}]

  # A routing gap between the side edge and the slice lets wires pass the
  # closed end of the channel.
  if {$side eq "west"} {
    set outer_x [snap [expr {$core_xl + $edge_gap}] $core_xl $site_w]
    set inner_x $outer_x
  } else {
    set outer_x [snap [expr {$core_xh - $edge_gap - $outer_w}] $core_xl $site_w]
    set inner_x [snap [expr {$core_xh - $edge_gap - $inner_w}] $core_xl $site_w]
  }

  # Pins lie on the bottom edge in R0, on the top edge in MX.
  if {$corner eq "south"} {
    set outer_y [snap [expr {$core_yl + $strip}] $core_yl $row_h]
    set inner_y [snap [expr {$outer_y + $outer_h + $channel}] $core_yl $row_h]
    set outer_orient MX
    set inner_orient R0
  } else {
    set outer_y [snap [expr {$core_yh - $strip - $outer_h}] $core_yl $row_h]
    set inner_y [snap [expr {$outer_y - $channel - $inner_h}] $core_yl $row_h]
    set outer_orient R0
    set inner_orient MX
  }

  place_macro -macro_name [$outer getName] -location [list $outer_x $outer_y] \
    -orientation $outer_orient -exact
  place_macro -macro_name [$inner getName] -location [list $inner_x $inner_y] \
    -orientation $inner_orient -exact
  foreach inst [list $outer $inner] {
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo [list $halo_x $halo_y]
  }
  incr placed 2

  # Edge strip beside the slice: pad wires run here to the slice's end, so it
  # holds no cells.
  set slice_w [expr {max($outer_w, $inner_w) + $edge_gap + $halo_x}]
  if {$side eq "west"} {
    set strip_xl $core_xl
    set strip_xh [expr {$core_xl + $slice_w}]
  } else {
    set strip_xl [expr {$core_xh - $slice_w}]
    set strip_xh $core_xh
  }
  if {$corner eq "south"} {
    create_blockage -region [list $strip_xl $core_yl $strip_xh $outer_y]
  } else {
    create_blockage -region [list $strip_xl [expr {$outer_y + $outer_h}] $strip_xh $core_yh]
  }
  puts [format "Slice %s: %s at (%.2f %.2f) %s, %s at (%.2f %.2f) %s" $slice \
    [$outer getName] $outer_x $outer_y $outer_orient \
    [$inner getName] $inner_x $inner_y $inner_orient]
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != $placed} {
  utl::error FLW 12 "$macro_count macros in the netlist, $placed placed by slice."
}

# Matrix region
# The matrix and selection gather at the core centre, where the doublet path
# from the south and the triplet path from the north meet.
set matrix_insts {}
set matrix_area 0.0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match "*u_matrix/*" $name] || [string match "*u_select/*" $name]} {
    lappend matrix_insts $inst
    set master [$inst getMaster]
    set matrix_area [expr {$matrix_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $matrix_insts] == 0} {
  utl::error FLW 13 "No matrix or selection cells found for the centre region."
}
set side_um [expr {sqrt($matrix_area / $::env(MATRIX_DENSITY))}]
set centre_x [expr {($core_xl + $core_xh) / 2.0}]
set centre_y [expr {($core_yl + $core_yh) / 2.0}]
set region_xl [snap [expr {$centre_x - $side_um / 2.0}] $core_xl $site_w]
set region_xh [snap [expr {$centre_x + $side_um / 2.0}] $core_xl $site_w]
set region_yl [snap [expr {$centre_y - $side_um / 2.0}] $core_yl $row_h]
set region_yh [snap [expr {$centre_y + $side_um / 2.0}] $core_yl $row_h]

set region [odb::dbRegion_create $block matrix_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($region_xl * $dbu)}] [expr {round($region_yl * $dbu)}] \
  [expr {round($region_xh * $dbu)}] [expr {round($region_yh * $dbu)}]
set group [odb::dbGroup_create $region matrix_group]
foreach inst $matrix_insts {
  $group addInst $inst
}
puts [format "Matrix region: %d cells, %.0f um2, (%.2f %.2f) to (%.2f %.2f)" \
  [llength $matrix_insts] $matrix_area $region_xl $region_yl $region_xh $region_yh]
