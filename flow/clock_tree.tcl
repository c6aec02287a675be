# ----------------------------------------------------------------------------
# clock_tree.tcl : divider tap, forwarded clock and repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Registers in the fan-in of an output pad, through a few gates (the scan
# output muxes stand there)
proc pad_registers {block pad_name} {
  set pad [$block findInst $pad_name]
  set nets [list [[$pad findITerm c2p] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# A flat netlist keeps the hierarchy in escaped names (u_core\/u_clkrst\/...).
proc find_cell {block path} {
  set inst [$block findInst $path]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {/ \\/} $path]]
  }
  return $inst
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  utl::error FLW 31 "[$inst getName] has no clock pin."
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_names {pin} {
  return [lmap item [get_property $pin clocks] {get_name $item}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# ----------------------------------------------------------------------------
# Constraints over the built tree
# ----------------------------------------------------------------------------

# Port delays count from the clocks at their pins, which only the propagated
# tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Divider tap
# ----------------------------------------------------------------------------

# clk_rd leaves the divider register, so its registers see the core tree up
# to the divider, the divider itself and the whole readout tree. The divider
# is moved up the core tree, to the branch that brings the mean readout
# arrival nearest the mean core arrival, which saves hold cells on the wide
# crossings from the trigger path into the latency buffer.
set core_pins {}
set readout_pins {}
foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "is_clock==1"] {
  set clocks [clock_names $pin]
  if {$clocks eq "clk_core"} {
    lappend core_pins $pin
  } elseif {[lsearch $clocks clk_rd] >= 0} {
    lappend readout_pins $pin
  }
}

set divider [[net_driver [[[find_cell $block u_core/u_clkrst/u_mux_rd/u_cell] findITerm A0] getNet]] getInst]
if {![[$divider getMaster] isSequential]} {
  utl::error FLW 34 "The readout clock mux is not fed by the divider register."
}
set divider_pin [clock_pin $divider]
set divider_clock [get_pins [$divider getName]/[[$divider_pin getMTerm] getName]]

# Branches between the divider's leaf and the pad, leaf first
set branches {}
set net [$divider_pin getNet]
while {1} {
  set driver [[net_driver $net] getInst]
  if {[string match sg13g2_IOPad* [[$driver getMaster] getName]]} {
    break
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
  lappend branches $net
}

set best_net [$divider_pin getNet]
set best_gap [expr {[mean_arrival $readout_pins] - [mean_arrival $core_pins]}]
puts [format "Divider tap: leaf %s, readout %+.3f ns from core" [$best_net getName] $best_gap]
set current $best_net
foreach net $branches {
  # The kit's fanout limit of 8 holds on every clock net.
  if {[llength [$net getITerms]] > 8} {
    continue
  }
  disconnect_pin [$current getName] $divider_clock
  connect_pin [$net getName] $divider_clock
  set current $net
  estimate_parasitics -placement
  set gap [expr {[mean_arrival $readout_pins] - [mean_arrival $core_pins]}]
  puts [format "Divider tap: branch %s, readout %+.3f ns from core" [$net getName] $gap]
  if {abs($gap) < abs($best_gap)} {
    set best_net $net
    set best_gap $gap
  }
}
disconnect_pin [$current getName] $divider_clock
connect_pin [$best_net getName] $divider_clock
estimate_parasitics -placement
puts [format "Divider tap: %s kept, readout %+.3f ns from core" [$best_net getName] $best_gap]

# The divider's output is a clock net, which repair leaves alone, and the
# early tap takes hold margin from registers that it feeds (the scan hop).
# Those loads move behind a delay cell of their own, where repair can reach
# them. The toggle feedback stays, as it returns to the divider itself.
set divider_net [[[find_cell $block u_core/u_clkrst/u_mux_rd/u_cell] findITerm A0] getNet]
set data_loads {}
foreach iterm [$divider_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $divider && [[$inst getMaster] isSequential]} {
    lappend data_loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
if {[llength $data_loads] > 0} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $data_loads \
    -buffer_name divider_hold -net_name divider_data
  estimate_parasitics -placement
  puts "Divider tap: [llength $data_loads] register loads moved behind a delay cell"
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# The candidates are timed against clk_out at its pin. The clk_out pad gets a
# buffer of its own on the branch that feeds the leaf buffers of the
# candidate registers, so that the pad and those registers see the same
# number of tree stages at every corner.
set candidate_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach register [pad_registers $block u_pad_cand_d_$bit] {
    set pin [clock_pin $register]
    set name [$register getName]/[[$pin getMTerm] getName]
    if {[lsearch [clock_names [get_pins $name]] clk_rd] >= 0} {
      lappend candidate_registers $register
    }
  }
}
set leaf_counts [dict create]
foreach register $candidate_registers {
  dict incr leaf_counts [[[clock_pin $register] getNet] getName]
}
if {[dict size $leaf_counts] == 0} {
  utl::error FLW 32 "No clk_rd register drives a cand_d pad."
}

# The leaf that clocks most candidate registers sets the branch.
set leaf_name ""
set most 0
dict for {name count} $leaf_counts {
  if {$count > $most} {
    set leaf_name $name
    set most $count
  }
}
set leaf_driver [net_driver [$block findNet $leaf_name]]
set leaf_buffer [$leaf_driver getInst]
set branch_net ""
foreach iterm [$leaf_buffer getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set branch_net [$iterm getNet]
  }
}
if {$branch_net eq ""} {
  utl::error FLW 33 "Leaf buffer [$leaf_buffer getName] has no input net."
}

# A full branch (the kit's fanout limit of 8) passes the tap one level up.
while {[llength [$branch_net getITerms]] > 8} {
  set driver [[net_driver $branch_net] getInst]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set branch_net [$iterm getNet]
    }
  }
}

set pad_pin [[$block findInst u_pad_clk_out] findITerm c2p]
set root_net [$pad_pin getNet]
set master [[$leaf_buffer getMaster] getName]
foreach mterm [[$leaf_buffer getMaster] getMTerms] {
  if {[$mterm getIoType] eq "INPUT"} {
    set input_pin [$mterm getName]
  } elseif {[$mterm getIoType] eq "OUTPUT"} {
    set output_pin [$mterm getName]
  }
}

# Instance and net need names of their own, since Verilog keeps both in one
# name space.
make_instance clkbuf_clk_out $master
make_net clknet_clk_out
disconnect_pin [$root_net getName] u_pad_clk_out/c2p
connect_pin clknet_clk_out u_pad_clk_out/c2p
connect_pin clknet_clk_out clkbuf_clk_out/$output_pin
connect_pin [$branch_net getName] clkbuf_clk_out/$input_pin
[$block findNet clknet_clk_out] setSigType CLOCK

# Beside the leaf buffer; detailed placement finds it a legal site.
set forward_buffer [$block findInst clkbuf_clk_out]
set location [$leaf_buffer getLocation]
$forward_buffer setLocation [lindex $location 0] [lindex $location 1]
$forward_buffer setPlacementStatus PLACED

# The buffer's size sets the pad's arrival against the mean candidate
# register, and the closest one is kept.
set candidate_pins {}
foreach register $candidate_registers {
  lappend candidate_pins [get_pins [$register getName]/[[[clock_pin $register] getMTerm] getName]]
}
set pad_input [get_pins u_pad_clk_out/c2p]
set best_master $master
set best_gap ""
foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
  replace_cell clkbuf_clk_out $size
  estimate_parasitics -placement
  set gap [expr {[get_property $pad_input arrival_max_rise] - [mean_arrival $candidate_pins]}]
  puts [format "Forwarded clock: %s, pad %+.3f ns from the candidate registers" $size $gap]
  if {$best_gap eq "" || abs($gap) < abs($best_gap)} {
    set best_master $size
    set best_gap $gap
  }
}
replace_cell clkbuf_clk_out $best_master
estimate_parasitics -placement
puts [format "Forwarded clock: clkbuf_clk_out (%s) on %s beside %s, pad %+.3f ns from the candidate registers" \
  $best_master [$branch_net getName] [$leaf_buffer getName] $best_gap]

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
