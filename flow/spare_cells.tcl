# ----------------------------------------------------------------------------
# spare_cells.tcl : spare-cell clusters for metal-only changes
# ----------------------------------------------------------------------------

# A spare flop's clock pin goes on a tie net like its other inputs, so the
# tree builder never reaches it and the flop can be dont_touch. An ECO moves
# a used one to a leaf net of its domain's tree. The chains are stitched
# before this script runs, so the spares stay out of them.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Contents of one cluster: label, cell, count
set spare_contents {
  dff  sg13g2_dfrbp_1 2
  mux  sg13g2_mux2_1  1
  xor  sg13g2_xor2_1  1
  nand sg13g2_nand2_1 2
  nor  sg13g2_nor2_1  2
  inv  sg13g2_inv_1   2
  aoi  sg13g2_a21oi_1 1
  buf  sg13g2_buf_2   1
}
set spare_tie     sg13g2_tielo
set spare_fanout  8
set spare_radius  $::env(SPARE_RADIUS)
set pad_reach     $::env(SPARE_PAD_REACH)
set slice_reach   $::env(SPARE_SLICE_REACH)

proc spare_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_yh [um [$core yMax]]

# Matrix region, as flow/macro_place.tcl made it
set matrix_box {}
foreach region [$block getRegions] {
  if {[$region getName] eq "matrix_region"} {
    set box [lindex [$region getBoundaries] 0]
    set matrix_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set matrix_group [$block findGroup matrix_group]
if {$matrix_box eq "" || $matrix_group eq "NULL"} {
  utl::error FLW 60 "No matrix region or group in the floorplan."
}

# SRAM slices: the bounding box of each slice's two SRAMs
set slice_boxes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_ram_([dtc])/u_mem$} [spare_name $inst] -> slice]} {
    utl::error FLW 61 "Block [spare_name $inst] is not a slice SRAM."
  }
  set box [$inst getBBox]
  set b [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[dict exists $slice_boxes $slice]} {
    lassign [dict get $slice_boxes $slice] xl yl xh yh
    set b [list [expr {min($xl, [lindex $b 0])}] [expr {min($yl, [lindex $b 1])}] \
      [expr {max($xh, [lindex $b 2])}] [expr {max($yh, [lindex $b 3])}]]
  }
  dict set slice_boxes $slice $b
}
if {[lsort [dict keys $slice_boxes]] ne {c d t}} {
  utl::error FLW 62 "Expected SRAM slices c, d and t, found [dict keys $slice_boxes]."
}

# Candidate and readout pads: the span of their pad cells along the core's
# north edge
set pad_xl ""
set pad_xh ""
foreach inst [$block getInsts] {
  if {[regexp {^u_pad_(cand_d_\d+|clk_out|ro_d|ro_busy)$} [$inst getName]]} {
    set box [$inst getBBox]
    set pad_xl [expr {$pad_xl eq "" ? [um [$box xMin]] : min($pad_xl, [um [$box xMin]])}]
    set pad_xh [expr {$pad_xh eq "" ? [um [$box xMax]] : max($pad_xh, [um [$box xMax]])}]
  }
}
if {$pad_xl eq ""} {
  utl::error FLW 63 "No candidate or readout pads found."
}

proc box_distance {x y box} {
  lassign $box xl yl xh yh
  return [expr {max(0.0, $xl - $x, $x - $xh) + max(0.0, $yl - $y, $y - $yh)}]
}

# Nearest site where a cluster can stand
proc nearest_site {centre} {
  lassign $centre cx cy
  set best ""
  set best_distance ""
  foreach site $::spare_sites {
    lassign $site x y
    set d [expr {hypot($x - $cx, $y - $cy)}]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $site
      set best_distance $d
    }
  }
  return $best
}

# A cell's region, first match wins: inside the matrix region; within reach
# of the candidate and readout pads; a readout or SPI unit; within reach of
# an SRAM slice; otherwise the trigger path between them.
proc spare_region {name x y} {
  if {[box_distance $x $y $::spare_matrix_box] == 0.0} {
    return matrix
  }
  set pad_distance [expr {max(0.0, $::spare_pad_xl - $x, $x - $::spare_pad_xh) + ($::spare_core_yh - $y)}]
  if {$pad_distance <= $::spare_pad_reach} {
    return pads
  }
  if {[regexp {^u_core/(u_fmt|u_spi|u_regs)/} $name]} {
    return readout
  }
  set best ""
  set best_distance 0
  dict for {slice box} $::spare_slice_boxes {
    set d [box_distance $x $y $box]
    if {$best eq "" || $d < $best_distance} {
      set best $slice
      set best_distance $d
    }
  }
  if {$best_distance <= $::spare_slice_reach} {
    return slice_$best
  }
  return trigger
}
set ::spare_matrix_box   $matrix_box
set ::spare_pad_xl       $pad_xl
set ::spare_pad_xh       $pad_xh
set ::spare_core_yh      $core_yh
set ::spare_pad_reach    $pad_reach
set ::spare_slice_reach  $slice_reach
set ::spare_slice_boxes  $slice_boxes

# Standard cells by region, at their global-placement centres. The cover
# works on SPARE_BIN square bins that hold cells, each taken at its centre,
# so a cell lies at most half a bin's diagonal from its bin's centre.
set bin $::env(SPARE_BIN)
set cell_region [dict create]
set bins [dict create]
set cell_bins [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set region [spare_region [spare_name $inst] $x $y]
  dict incr cell_region $region
  set key [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]]
  dict lappend bins $key $region
  dict set cell_bins $key 1
  incr logic_cells
}
# Repair puts buffers and hold cells at the core edge beside each signal
# pad, where global placement has no cells yet, so the cover takes in the
# core-edge point nearest each signal pad as well.
set core_xl_um [um [$core xMin]]
set core_yl_um [um [$core yMin]]
set core_xh_um [um [$core xMax]]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || \
      ([$inst findITerm p2c] eq "NULL" && [$inst findITerm c2p] eq "NULL")} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {min(max(([um [$box xMin]] + [um [$box xMax]]) / 2.0, $core_xl_um + 1), $core_xh_um - 1)}]
  set y [expr {min(max(([um [$box yMin]] + [um [$box yMax]]) / 2.0, $core_yl_um + 1), $core_yh - 1)}]
  set key [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]]
  dict lappend bins $key [spare_region "" $x $y]
}

# Sites where a cluster can stand: bins whose centre lies on a row and
# outside every placement blockage
set ::spare_sites {}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set j [expr {int(floor([um [$box yMin]] / $bin))}]} {$j <= int(floor([um [$box yMax]] / $bin))} {incr j} {
    set y [expr {($j + 0.5) * $bin}]
    if {$y >= [um [$box yMin]] && $y < [um [$box yMax]]} {
      dict lappend spans $j [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
}
dict for {j row_spans} $spans {
  set y [expr {($j + 0.5) * $bin}]
  foreach span $row_spans {
    lassign $span xl xh
    for {set i [expr {int(ceil($xl / $bin - 0.5))}]} {($i + 0.5) * $bin <= $xh} {incr i} {
      set x [expr {($i + 0.5) * $bin}]
      set free 1
      foreach box $blocked {
        if {[box_distance $x $y $box] == 0.0} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend ::spare_sites [list $x $y]
      }
    }
  }
}
set ::spare_sites [lsort -unique $::spare_sites]

# A pad point beside an SRAM or in an edge strip has no site within reach,
# so its pad's buffers stand elsewhere, and it is left out. So is a bin of
# cells that global placement left in an edge strip, which legalization
# clears.
set points {}
set region_points [dict create]
set dropped 0
dict for {key regions} $bins {
  lassign $key i j
  set point [list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}]]
  lassign [nearest_site $point] x y
  if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) > $spare_radius - $bin} {
    incr dropped
    continue
  }
  lappend points $point
  foreach region [lsort -unique $regions] {
    dict lappend region_points $region $point
  }
}

# The tree and repair put buffers where global placement left rows empty,
# so every site is covered too.
foreach site $::spare_sites {
  lassign $site x y
  if {![dict exists $bins [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]]]} {
    lappend points $site
  }
}

# ----------------------------------------------------------------------------
# Cluster places: a k-centre cover of the sites and cells
# ----------------------------------------------------------------------------

# Centre of the smallest circle round a set of points, by Badoiu and
# Clarkson's iteration: step towards the farthest point by 1 / (k + 1).
proc minimax_centre {points} {
  lassign [lindex $points 0] cx cy
  for {set k 1} {$k <= 60} {incr k} {
    set far [lindex $points 0]
    set far_distance -1.0
    foreach point $points {
      lassign $point x y
      set d [expr {hypot($x - $cx, $y - $cy)}]
      if {$d > $far_distance} {
        set far $point
        set far_distance $d
      }
    }
    lassign $far fx fy
    set cx [expr {$cx + ($fx - $cx) / ($k + 1.0)}]
    set cy [expr {$cy + ($fy - $cy) / ($k + 1.0)}]
  }
  return [list $cx $cy]
}

# Assigns each point to its nearest centre; returns the groups and the
# farthest point with its distance.
proc assign_points {points centres} {
  set groups [lrepeat [llength $centres] {}]
  set worst -1.0
  set worst_point {}
  foreach point $points {
    lassign $point x y
    set best 0
    set best_distance ""
    set index 0
    foreach centre $centres {
      lassign $centre cx cy
      set d [expr {hypot($x - $cx, $y - $cy)}]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lset groups $best [concat [lindex $groups $best] [list $point]]
    if {$best_distance > $worst} {
      set worst $best_distance
      set worst_point $point
    }
  }
  return [list $groups $worst $worst_point]
}

# Moves every centre to the smallest circle round the points nearest to it,
# then onto the nearest site.
proc refine {points centres rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [assign_points $points $centres] groups
    set moved {}
    foreach group $groups centre $centres {
      lappend moved [nearest_site [expr {[llength $group] ? [minimax_centre $group] : $centre}]]
    }
    set centres $moved
  }
  return $centres
}

# Farthest-point seeding with refinement until every point is within the
# radius, then each centre is dropped whose points the others, refined,
# still cover.
proc cover_region {points radius} {
  set centres [refine $points [list [minimax_centre $points]] 1]
  while 1 {
    set centres [refine $points $centres 6]
    lassign [assign_points $points $centres] groups worst worst_point
    if {$worst <= $radius} {
      break
    }
    if {[llength $centres] >= 200} {
      utl::error FLW 66 "No cover of radius $radius um with 200 spare clusters."
    }
    lappend centres [nearest_site $worst_point]
  }
  set index 0
  while {$index < [llength $centres] && [llength $centres] > 1} {
    set trial [refine $points [lreplace $centres $index $index] 4]
    lassign [assign_points $points $trial] trial_groups trial_worst
    if {$trial_worst <= $radius} {
      set centres $trial
    } else {
      incr index
    }
  }
  lassign [assign_points $points $centres] groups worst
  return [list $centres $worst]
}

# ----------------------------------------------------------------------------
# Cells of each cluster
# ----------------------------------------------------------------------------

set rows [$block getRows]
set site_w [[[lindex $rows 0] getSite] getWidth]
set row_h  [[[lindex $rows 0] getSite] getHeight]
set core_xl [$core xMin]
set core_yl [$core yMin]

proc lib_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 65 "Spare cell $name is not in the libraries."
  }
  return $master
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set total_cells 0
set cluster_count 0

# One cover of all cells, each cluster named by the region of the nearest
# bin of cells. A region that gets no cluster of its own gets one at the
# centre of its cells.
lassign [cover_region $points [expr {$spare_radius - $bin / sqrt(2.0)}]] centres worst
set clusters [dict create]
foreach centre $centres {
  lassign $centre cx cy
  set best_distance ""
  dict for {key regions} $bins {
    if {![dict exists $cell_bins $key]} {
      continue
    }
    lassign $key i j
    set d [expr {hypot(($i + 0.5) * $bin - $cx, ($j + 0.5) * $bin - $cy)}]
    if {$best_distance eq "" || $d < $best_distance} {
      set best_distance $d
      set region [lindex $regions 0]
    }
  }
  dict lappend clusters $region $centre
}
dict for {region region_bins} $region_points {
  if {![dict exists $clusters $region]} {
    lassign [cover_region $region_bins 1e9] own
    dict lappend clusters $region [lindex $own 0]
  }
}

set summary {}
foreach region [lsort [dict keys $clusters]] {
  set centres [dict get $clusters $region]
  set index 0
  foreach centre $centres {
    set prefix [format "spare_%s_%02d" $region $index]
    set cells {}
    foreach {label cell count} $spare_contents {
      for {set k 0} {$k < $count} {incr k} {
        lappend cells [list ${prefix}_${label}$k [lib_master $cell]]
      }
    }
    set loads 0
    foreach item $cells {
      incr loads [llength [input_pins [lindex $item 1]]]
    }
    set ties [expr {($loads + $spare_fanout - 1) / $spare_fanout}]
    for {set k 0} {$k < $ties} {incr k} {
      lappend cells [list ${prefix}_tie$k [lib_master $spare_tie] $k]
    }
    # The cluster is packed into rows of at most SPARE_ROW_WIDTH, stacked
    # on the rows at the centre, so that legalization moves it little.
    lassign $centre cx cy
    set row_limit [expr {round($::env(SPARE_ROW_WIDTH) * $dbu)}]
    set packed {}
    set line {}
    set line_width 0
    foreach item $cells {
      set width [[lindex $item 1] getWidth]
      if {$line_width > 0 && $line_width + $width > $row_limit} {
        lappend packed $line
        set line {}
        set line_width 0
      }
      lappend line $item
      incr line_width $width
    }
    lappend packed $line
    set left [expr {round($cx * $dbu) - $row_limit / 2}]
    set left [expr {$core_xl + (($left - $core_xl) / $site_w) * $site_w}]
    set bottom [expr {$core_yl + round((round($cy * $dbu) - $core_yl) / double($row_h) - [llength $packed] / 2) * $row_h}]
    set in_matrix [expr {[box_distance $cx $cy $matrix_box] == 0.0}]
    set places [dict create]
    set y $bottom
    foreach line $packed {
      set orient R0
      foreach row $rows {
        if {[[$row getBBox] yMin] == $y} {
          set orient [$row getOrient]
          break
        }
      }
      set x $left
      foreach item $line {
        dict set places [lindex $item 0] [list $x $y $orient]
        incr x [[lindex $item 1] getWidth]
      }
      incr y $row_h
    }

    set tie_nets {}
    for {set k 0} {$k < $ties} {incr k} {
      lappend tie_nets [odb::dbNet_create $block ${prefix}_lo$k]
    }
    set load 0
    foreach item $cells {
      lassign $item name master tie_index
      set inst [odb::dbInst_create $block $master $name]
      lassign [dict get $places $name] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # Inside the matrix region only its group's members may stand.
      if {$in_matrix} {
        $matrix_group addInst $inst
      }
      if {[$master getName] eq $spare_tie} {
        [$inst findITerm L_LO] connect [lindex $tie_nets $tie_index]
      } else {
        foreach pin [input_pins $master] {
          [$inst findITerm $pin] connect [lindex $tie_nets [expr {$load / $spare_fanout}]]
          incr load
        }
      }
      $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    incr total_cells [llength $cells]
    incr cluster_count
    incr index
  }
  lappend summary [format "%-8s %6d cells  %3d clusters" $region [dict get $cell_region $region] \
    [llength $centres]]
}

global_connect
foreach line $summary {
  puts "Spare cells: $line"
}
puts [format "Spare cells: cover of %d bins of %.0f um, worst bin %.0f um from its cluster, %d bins out of reach" \
  [llength $points] $bin $worst $dropped]
puts [format "Spare cells: %d clusters, %d cells, %.2f%% of %d standard cells at global placement" \
  $cluster_count $total_cells [expr {100.0 * $total_cells / $logic_cells}] $logic_cells]
