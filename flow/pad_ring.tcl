# ----------------------------------------------------------------------------
# pad_ring.tcl : pad ring of 21 pads per edge
# ----------------------------------------------------------------------------

# Pad order by edge
# North and south run west to east, west and east run south to north. A port
# name with a bit index stands for its pad u_pad_<port>_<bit>; a supply pad is
# named by its instance suffix.
set pad_order(north) {
  ro_busy ro_d cand_d[0] vss_n cand_d[1] cand_d[2] cand_d[3] clk_out
  cand_d[4] cand_d[5] iovdd_n cand_d[6] cand_d[7] tbus_d[0] tbus_d[1]
  tbus_d[2] tbus_d[3] iovss_n tbus_d[4] tbus_d[5] tbus_d[6]
}
set pad_order(east) {
  tbus_d[23] tbus_d[22] tbus_d[21] vdd_e tbus_d[20] tbus_d[19] tbus_d[18]
  tbus_d[17] tbus_d[16] tbus_d[15] vss_e tbus_d[14] tbus_d[13] tbus_d[12]
  tbus_clk tbus_d[11] tbus_d[10] iovss_e tbus_d[9] tbus_d[8] tbus_d[7]
}
set pad_order(south) {
  dbus_d[8] dbus_d[7] dbus_d[6] vdd_s dbus_d[5] dbus_d[4] dbus_d[3]
  dbus_d[2] dbus_d[1] dbus_d[0] iovdd_s clk_core rst_n test_mode scan_en
  spi_sclk spi_cs_n iovss_s spi_mosi spi_miso seu_flag
}
set pad_order(west) {
  dbus_d[9] dbus_d[10] dbus_d[11] vss_w dbus_d[12] dbus_clk dbus_d[13]
  dbus_d[14] dbus_d[15] dbus_d[16] vdd_w dbus_d[17] dbus_d[18] dbus_d[19]
  dbus_d[20] dbus_d[21] dbus_d[22] iovdd_w dbus_d[23] dbus_bcr dbus_l1a
}

# Pad supplies
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# Pad rows
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Pad spacing
# Some of the kit's pads break the contact spacing rule (Cnt.b) where their
# edges abut: the left edge of a VDD pad beside an input pad or an IOVDD pad,
# and the right edge of an IOVDD pad beside any pad but an output. Such pairs
# get a 1 um filler between them. Left and right are those of the pad cell,
# which in every row follow the order above.
set spaced_pairs {
  {sg13g2_IOPadIn    sg13g2_IOPadVdd}
  {sg13g2_IOPadIOVdd sg13g2_IOPadVdd}
  {sg13g2_IOPadIOVdd sg13g2_IOPadIn}
  {sg13g2_IOPadIOVdd sg13g2_IOPadVss}
  {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
}
set pad_gap 1.0

# Pads
# Each row starts at the corner cell. Room that the fillers between pads do
# not take is split between the two ends of the row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_side [expr {double([[$block getDieArea] dx]) / $dbu}]
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_length [expr {$die_side - 2.0 * $row_start}]
foreach edge {north east south west} {
  set row IO_[string toupper $edge]
  set pads {}
  foreach name $pad_order($edge) {
    set inst_name u_pad_[string map {[ _ ] {}} $name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 1 "Pad $inst_name of the $edge edge is not in the netlist."
    }
    lappend pads $inst
  }

  set gaps {}
  set fillers 0.0
  set used 0.0
  set previous ""
  foreach inst $pads {
    set master [[$inst getMaster] getName]
    set gap 0.0
    foreach pair $spaced_pairs {
      if {[lindex $pair 0] eq $previous && [lindex $pair 1] eq $master} {
        set gap $pad_gap
      }
    }
    lappend gaps $gap
    set fillers [expr {$fillers + $gap}]
    set used [expr {$used + $gap + double([[$inst getMaster] getWidth]) / $dbu}]
    set previous $master
  }
  set spare [expr {$row_length - $used}]
  if {$spare < -0.001} {
    utl::error FLW 3 [format "The $edge row needs %.2f um more than the die gives." [expr {-$spare}]]
  }

  set position [expr {$row_start + floor($spare / 2.0)}]
  foreach inst $pads gap $gaps {
    set position [expr {$position + $gap}]
    place_pad -row $row -location $position [$inst getName]
    set position [expr {$position + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  puts [format "Pad row %s: %.1f um of fillers between pads, %.1f um at the ends" $row $fillers $spare]
}

# Every pad of the netlist must have a place in the order above.
set pad_insts {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      utl::error FLW 2 "Pad [$inst getName] has no place in the ring."
    }
    lappend pad_insts [$inst getName]
  }
}

# Corners and fillers
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_insts \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
