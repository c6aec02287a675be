# ----------------------------------------------------------------------------
# views_layout.tcl : abstract and netlist of the final layout
# ----------------------------------------------------------------------------

# Inputs from the environment
#   VIEW_DB    final database
#   VIEW_DIR   views written here
set view_dir $::env(VIEW_DIR)

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# Supply pins on their bond pads
# Each supply port also holds the grid straps, which lie under the
# passivation. The abstract keeps only the shapes that coincide with a bond
# pad, so that a supply is connected where it is bonded. The database is not
# written back.
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    set box [$inst getBBox]
    lappend bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$corners in $bond_pads} {
        lappend kept [list [$box getTechLayer] {*}$corners]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $kept]} {
    puts stderr "views_layout: [$bterm getName] has no shape on a bond pad"
    exit 1
  }
  foreach shape $kept {
    lassign $shape layer x_min y_min x_max y_max
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
    $pin setPlacementStatus FIRM
  }
}

# Abstract
write_abstract_lef -bloat_occupied_layers $view_dir/cm_chip.lef

# Netlist without fill, decap, antenna cells, pad spacers and bond pads
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[lsearch -exact {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER} [$master getType]] >= 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $view_dir/cm_chip.v
