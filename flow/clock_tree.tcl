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
source $::env(PNR_TIMER_TCL)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Divider data loads
# ----------------------------------------------------------------------------

# The divider's output is a clock net, which repair leaves alone. Registers
# that it feeds as data (the scan hop) move behind a delay cell of their own
# beside the divider, where repair can reach them, and the divider drives
# only the readout mux and its toggle. This comes before any arrival is
# taken, because the divider stands amid the readout sinks, far from the
# chain.
set rd_mux [find_cell $block u_core/u_clkrst/u_mux_rd/u_cell]
set divider_net [[$rd_mux findITerm A0] getNet]
set divider [[net_driver $divider_net] getInst]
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
  set hold_cell [[net_driver [[sta::sta_to_db_pin [lindex $data_loads 0]] getNet]] getInst]
  $hold_cell setLocation {*}[$divider getLocation]
  $hold_cell setPlacementStatus PLACED
  estimate_parasitics -placement
  puts "Divider: [llength $data_loads] register loads moved behind a delay cell"
}

# ----------------------------------------------------------------------------
# Root of the core and readout trees
# ----------------------------------------------------------------------------

# clk_rd registers see the divider, the readout mux and the readout tree,
# which together take about 0.85 ns (slow) longer than the core tree. The
# divider and the readout mux's test input move to the pad's net, and the
# core tree is delayed by a chain of delay cells between the pad and its
# first buffer, so that both trees end at the same time. The test inputs of
# the bus and SCLK muxes stay ahead of the delay too: the tester drives the
# bus pins against clk_core at its pin, and a later bus clock in test mode
# would take more hold delay on those pins than their setup budget allows.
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

set root_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
if {[llength $root_loads] != 1} {
  utl::error FLW 35 "The clk_core pad drives [llength $root_loads] cells, not the tree's first buffer alone."
}
set first_buffer [[lindex $root_loads 0] getInst]
set first_input [get_pins [$first_buffer getName]/[[[lindex $root_loads 0] getMTerm] getName]]

set rd_mux [find_cell $block u_core/u_clkrst/u_mux_rd/u_cell]
set divider [[net_driver [[$rd_mux findITerm A0] getNet]] getInst]
if {![[$divider getMaster] isSequential]} {
  utl::error FLW 34 "The readout clock mux is not fed by the divider register."
}
set divider_pin [clock_pin $divider]
set divider_clock [get_pins [$divider getName]/[[$divider_pin getMTerm] getName]]
set rd_test [get_pins [$rd_mux getName]/A1]
disconnect_pin [[$divider_pin getNet] getName] $divider_clock
disconnect_pin [[[$rd_mux findITerm A1] getNet] getName] $rd_test
connect_pin [$root_net getName] $divider_clock
connect_pin [$root_net getName] $rd_test

# The divider and the readout mux lie a millimetre from the pad, so their
# branch gets a buffer of its own beside the core tree's first buffer.
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $divider_clock $rd_test] \
  -buffer_name clkbuf_readout_root -net_name clknet_readout_root
set first_location [$first_buffer getLocation]
set readout_root [[net_driver [$divider_pin getNet]] getInst]
$readout_root setLocation [lindex $first_location 0] [lindex $first_location 1]
$readout_root setPlacementStatus PLACED
[$divider_pin getNet] setSigType CLOCK
estimate_parasitics -placement

# The placement estimate gives every net the wire resistance of the lower
# layers (2.1 ohm/um), but the router takes the long clock nets to Metal4
# and Metal5 (0.63 to 0.68 ohm/um). On the readout root's net, 0.9 mm from
# the pad's side to the divider, the default estimate put the divider's
# output 0.19 ns later than the extracted layout did, and a core delay
# balanced on it left the core 0.10 ns after the readout (slow corner). The
# balance below is judged with Metal4's resistance and capacitance on every
# net, which came within 0.05 ns of the extracted means, and the flow's own
# values are restored after it.
set_wire_rc -signal -layer Metal4
estimate_parasitics -placement

# The tree builder sizes the readout tree's first cell for the tree below
# it, and the readout multiplexer drives it alone. A large first cell loads
# the multiplexer, whose delay then grows more than the first cell's falls:
# each size of the first cell is tried and the one with the earliest mean
# readout arrival kept.
set mux_loads {}
foreach iterm [[[$rd_mux findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend mux_loads [$iterm getInst]
  }
}
if {[llength $mux_loads] != 1} {
  utl::error FLW 37 "The readout multiplexer drives [llength $mux_loads] cells, not the readout tree's first cell alone."
}
set readout_first [lindex $mux_loads 0]
set first_master [[$readout_first getMaster] getName]
if {![regexp {^(sg13g2_(?:inv|buf))_[0-9]+$} $first_master -> family]} {
  utl::error FLW 38 "The readout tree's first cell [$readout_first getName] is a $first_master, not an inverter or buffer."
}
set best_size ""
foreach size {2 4 8 16} {
  replace_cell [$readout_first getName] ${family}_$size
  estimate_parasitics -placement
  set readout_mean [mean_arrival $readout_pins]
  puts [format "Readout tree first cell: %s_%d, readout mean %.3f ns" $family $size $readout_mean]
  if {$best_size eq "" || $readout_mean < [lindex $best_size 1]} {
    set best_size [list ${family}_$size $readout_mean]
  }
}
replace_cell [$readout_first getName] [lindex $best_size 0]
estimate_parasitics -placement
puts "Readout tree first cell: [$readout_first getName] from $first_master to [lindex $best_size 0]"

# The chain is built one cell at a time, each trial cell put between the
# chain and the tree's first buffer and timed on the estimate. Each stage
# takes the cell that brings the readout closest to the target without
# passing below it by more than the tolerance, so that a large cell does not
# overshoot where smaller ones meet it; then the last cell, which drives the
# tree, is sized for the remainder. The extracted layout moves the readout
# against the core by a few hundredths of a nanosecond from this estimate at
# the slow corner, and by up to a tenth at the fast corner, where the core's
# delay cells scale otherwise than the divider and the multiplexer. The
# target leaves the readout 0.03 ns after the core at the slow corner.
set target 0.03
set tolerance 0.04
set chain_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set gap [expr {[mean_arrival $readout_pins] - [mean_arrival $core_pins]}]
puts [format "Core delay: none, readout %+.3f ns from core" $gap]
set stage 0
set delay_cells {}
set delay_insts {}
while {$stage < 8} {
  set best ""
  foreach cell $chain_cells {
    insert_buffer -buffer_cell $cell -load_pins $first_input \
      -buffer_name core_delay_try -net_name core_delay_try
    set trial_buffer [[net_driver [[$first_buffer findITerm [[[lindex $root_loads 0] getMTerm] getName]] getNet]] getInst]
    $trial_buffer setLocation [lindex $first_location 0] [lindex $first_location 1]
    $trial_buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set trial [expr {[mean_arrival $readout_pins] - [mean_arrival $core_pins]}]
    puts [format "Core delay: stage %d trial %s, readout %+.3f ns from core" $stage $cell $trial]

    # remove_buffers with a name that matches nothing strips every buffer.
    if {![string match core_delay_try* [$trial_buffer getName]]} {
      utl::error FLW 36 "The trial delay cell was not found ahead of [$first_buffer getName]."
    }
    remove_buffers [$trial_buffer getName]
    if {$trial >= $target - $tolerance && ($best eq "" || $trial < [lindex $best 1])} {
      set best [list $cell $trial]
    }
  }
  if {$best eq "" || abs([lindex $best 1] - $target) >= abs($gap - $target)} {
    break
  }
  lassign $best cell gap
  insert_buffer -buffer_cell $cell -load_pins $first_input \
    -buffer_name core_delay_$stage -net_name core_delay_net_$stage
  set delay_cell [[net_driver [[$first_buffer findITerm [[[lindex $root_loads 0] getMTerm] getName]] getNet]] getInst]
  $delay_cell setLocation [lindex $first_location 0] [lindex $first_location 1]
  $delay_cell setPlacementStatus PLACED
  estimate_parasitics -placement
  puts [format "Core delay: stage %d %s, readout %+.3f ns from core" $stage $cell $gap]
  lappend delay_cells $cell
  lappend delay_insts $delay_cell
  incr stage
}
if {$stage > 0} {
  set last [lindex $delay_insts end]
  set best [list [lindex $delay_cells end] $gap]
  foreach cell [concat $chain_cells sg13g2_buf_2 sg13g2_buf_4] {
    replace_cell [$last getName] $cell
    estimate_parasitics -placement
    set trial [expr {[mean_arrival $readout_pins] - [mean_arrival $core_pins]}]
    puts [format "Core delay: last stage as %s, readout %+.3f ns from core" $cell $trial]
    if {abs($trial - $target) < abs([lindex $best 1] - $target)} {
      set best [list $cell $trial]
    }
  }
  lassign $best cell gap
  replace_cell [$last getName] $cell
  lset delay_cells end $cell
  estimate_parasitics -placement
  puts [format "Core delay: last stage %s, readout %+.3f ns from core" $cell $gap]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The divider takes its clock from the readout root with no delay of its
# own. In shift mode it is a scan flop like any other, and sign-off holds
# its clock within 1.5 ns (3% of the test period) of the mean register
# arrival; the core delay above sets most of that mean.

set delayed_net [[$first_buffer findITerm [[[lindex $root_loads 0] getMTerm] getName]] getNet]
set test_inputs {}
foreach mux {u_mux_dbus u_mux_tbus u_mux_sclk} {
  set inst [find_cell $block u_core/u_clkrst/$mux/u_cell]
  set test_input [get_pins [$inst getName]/A1]
  disconnect_pin [[[$inst findITerm A1] getNet] getName] $test_input
  connect_pin [$root_net getName] $test_input
  lappend test_inputs $test_input
}
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $test_inputs \
  -buffer_name clkbuf_test_root -net_name clknet_test_root
set test_root [[net_driver [[[find_cell $block u_core/u_clkrst/u_mux_dbus/u_cell] findITerm A1] getNet]] getInst]
$test_root setLocation [lindex $first_location 0] [lindex $first_location 1]
$test_root setPlacementStatus PLACED
foreach net [list $root_net $delayed_net [[[find_cell $block u_core/u_clkrst/u_mux_dbus/u_cell] findITerm A1] getNet]] {
  $net setSigType CLOCK
}
estimate_parasitics -placement
puts [format "Core delay: %d stages, readout %+.3f ns from core on the flow's estimate" \
  $stage [expr {[mean_arrival $readout_pins] - [mean_arrival $core_pins]}]]

# The tester drives rst_n and scan_en against clk_core at its pin, so each
# gets the core tree's delay cells behind its pad. Their removal and hold in
# test mode then stay as they were without the delay, and repair need not
# put delay on the reset tree that the synchronizers share in operation.
foreach port {rst_n scan_en} {
  set pad_net [[[$block findInst u_pad_$port] findITerm p2c] getNet]
  foreach cell [lreverse $delay_cells] {
    set loads {}
    foreach iterm [$pad_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $cell -load_pins $loads \
      -buffer_name ${port}_delay -net_name ${port}_delay_net
  }
  puts "Test input delay: [llength $delay_cells] delay cells behind the $port pad"
}
estimate_parasitics -placement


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
# Legal placement
# ----------------------------------------------------------------------------

# Repair follows in sessions of one corner each (repair_hold.tcl,
# repair_setup.tcl).
detailed_placement
check_placement -verbose
