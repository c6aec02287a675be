# ----------------------------------------------------------------------------
# scan_replace.tcl : swap every flip-flop for its scan twin
# ----------------------------------------------------------------------------

# Runs after the floorplan and before the power grid, because the kit's scan
# cells must be in the netlist when the grid connects their supply pins.
set block [ord::get_db_block]
set db    [ord::get_db]

# Registers
# The kit names a flop's scan twin with an "s" ahead of the function
# (sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1). SRAMs are registers to the timer
# but stay out of scan.
set registers {}
foreach register [all_registers] {
  set inst [sta::sta_to_db_inst $register]
  if {![[$inst getMaster] isBlock]} {
    lappend registers $inst
  }
}

# Swap
# A scan twin has two more pins, so the flop is rebuilt under its own name
# with the same connections and place. SCD and SCE stay open until stitching.
set swapped [dict create]
set no_twin {}
foreach inst $registers {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" || $master_name eq "sg13g2_slgcp_1"} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_} $master_name sg13g2_s]]
  if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
    lappend no_twin "[$inst getName] ($master_name)"
    continue
  }

  set name        [$inst getName]
  set location    [$inst getLocation]
  set orientation [$inst getOrient]
  set status      [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  dict incr swapped "$master_name -> [$twin getName]"
}

# Report
dict for {pair count} $swapped {
  puts [format "Scan replace: %5d  %s" $count $pair]
}
foreach flop $no_twin {
  utl::warn FLW 41 "Register $flop has no scan twin and stays out of the chains."
}
puts "Scan replace: [llength $no_twin] registers without a scan twin"
