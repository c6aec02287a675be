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

# Clock gate copies
# The layout copies each clock gate for every four of its registers. A copy
# must take its gate's enable and test enable through buffers alone, and a
# clock of the same root with the same polarity; its registers then move
# back onto the gate's output, as the RTL has them, and the copy goes.
proc net_source {net} {
  set parity 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $parity]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
      set parity [expr {!$parity}]
    } else {
      return [list [$net getName] $parity]
    }
  }
}

set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![regexp {^(.*)_copy\d+$} [$inst getName] -> gate_name]} {
    continue
  }
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    puts stderr "eqcheck netlist: [$inst getName] copies no gate"
    exit 1
  }
  foreach pin {CLK GATE SCE} {
    if {[net_source [[$inst findITerm $pin] getNet]] ne [net_source [[$gate findITerm $pin] getNet]]} {
      puts stderr "eqcheck netlist: [$inst getName] takes $pin from [net_source [[$inst findITerm $pin] getNet]], its gate from [net_source [[$gate findITerm $pin] getNet]]"
      exit 1
    }
  }
  set output [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$gate findITerm GCLK] getNet]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr copies
}
puts "Clock gate copies folded into their gates: $copies"

# Netlist
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)
