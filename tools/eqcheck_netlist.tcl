# ----------------------------------------------------------------------------
# eqcheck_netlist.tcl : placed netlist in functional form
# ----------------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Scan outputs
# Each chain leaves through a mux ahead of a functional output pad, a path
# that the RTL lacks. The pad takes the mux's functional input again and the
# mux goes. The chains themselves are covered by the scan shift simulation.
set muxes {}
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_OUTPUT_MUXES) [$inst getName]]} {
    lappend muxes $inst
  }
}
foreach mux $muxes {
  set functional [[$mux findITerm A0] getNet]
  set scan_out   [[$mux findITerm X] getNet]
  set loads {}
  foreach iterm [$scan_out getITerms] {
    if {[$iterm getInst] ne $mux} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $functional
  }
  odb::dbInst_destroy $mux
  odb::dbNet_destroy $scan_out
}
puts "Scan output muxes taken off: [llength $muxes]"

# Scan enables
# The pads are black boxes to the check, so a constant on scan_en would not
# pass its pad. The enable of every scan flop is tied low here instead, and
# the flops take their functional data. The clock gates keep scan_en on their
# test enable, as in the RTL.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_enable_tie]
set shift_off [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L_LO] connect $shift_off
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$inst findITerm SCD] ne "NULL" && ![[$inst getMaster] isBlock]} {
    $enable disconnect
    $enable connect $shift_off
    incr scan_flops
  }
}
puts "Scan enables tied low: $scan_flops"

# Netlist
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)
