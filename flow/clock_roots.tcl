# ----------------------------------------------------------------------------
# clock_roots.tcl : roots and settings of the clock trees
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 41 "[$inst getName]/$pin is not connected."
  }
  return [[$iterm getNet] getName]
}

# A flat netlist keeps the hierarchy in escaped names (u_core\/u_clkrst\/...).
proc find_cell {block path} {
  set inst [$block findInst $path]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {/ \\/} $path]]
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Tree roots
# ----------------------------------------------------------------------------

# clk_core starts at its south pad. Each test clock mux starts a tree of its
# own: the readout clock over the SRAM slices, candidate output, latency
# buffer and formatter, and the two bus clocks and SCLK at their units. The
# roots are named by their cells, since synthesis names the nets.
set root_nets [list [output_net [$block findInst u_pad_clk_core] p2c]]
foreach mux {u_mux_rd u_mux_dbus u_mux_tbus u_mux_sclk} {
  set inst [find_cell $block u_core/u_clkrst/$mux/u_cell]
  if {$inst eq "NULL"} {
    utl::error FLW 42 "Clock mux $mux is not in the netlist."
  }
  lappend root_nets [output_net $inst X]
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------

# A gate stands where a leaf buffer of its tree would, so that the registers
# behind it arrive with the free-running ones and no tree of its own adds
# to the insertion delay. Each gate's registers are split by place into
# groups of at most four, which the kit's single gate size drives about as
# fast as a leaf buffer drives eight, and each group past the first gets a
# copy of the gate at its centre, on the same enable, test enable and clock.
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [pin_location $iterm] $axis] $iterm]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  set first_groups [expr {$groups / 2}]
  set first_count [expr {int(round(double([llength $sinks]) * $first_groups / $groups))}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$first_count - 1}]] $first_groups] \
                 [split_sinks [lrange $ordered $first_count end] [expr {$groups - $first_groups}]]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set copies 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [expr {([llength $sinks] + 3) / 4}]
  set index 0
  foreach group [split_sinks $sinks $groups] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [pin_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      $inst setLocation $centre_x $centre_y
    } else {
      set copy [odb::dbInst_create $block $gate_master [$inst getName]_copy$index]
      set net [odb::dbNet_create $block [$gclk getName]_copy$index]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $centre_x $centre_y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}
puts "Clock gate copies: $copies"

# The copies' enable and test enable pins join the nets of their gate's,
# which would then break the fanout limit. They are fanned out by buffers of
# their own, eight pins a buffer by place, level by level until one buffer
# input stands on the gate's net. Repair over the whole design would also
# rebuffer the reset trees here, ahead of the clock tree.
proc spread_pins {pins} {
  set level 0
  while {[llength $pins] > 1} {
    set inputs {}
    foreach group [split_sinks $pins [expr {([llength $pins] + 7) / 8}]] {
      set names {}
      foreach iterm $group {
        lappend names [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $names -buffer_name gate_fanout -net_name gate_fanout_net
      set net [[lindex $group 0] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      lappend inputs [$buffer findITerm A]
    }
    set pins $inputs
    incr level
  }
  return $level
}

set fanouts 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master || [string match *_copy* [$inst getName]]} {
    continue
  }
  foreach pin {GATE SCE} {
    set copy_pins {}
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm getInst] ne $inst && [string match *_copy* [[$iterm getInst] getName]]
          && [[$iterm getMTerm] getName] eq $pin} {
        lappend copy_pins $iterm
      }
    }
    if {[llength $copy_pins] > 0} {
      spread_pins $copy_pins
      incr fanouts
    }
  }
}
puts "Clock gate copies: enable and test enable fanned out on $fanouts nets"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Tree roots of the gates
# ----------------------------------------------------------------------------

# Each clock gate's output is a net of its own for the tree builder, which
# otherwise leaves the registers behind a gate on one unbuffered net. The
# builder takes the nets in order and balances a tree against the time
# behind the gates that it drives, so the gated nets come first, then the
# readout and bus roots, then the pad.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [output_net $inst GCLK]
  }
}
puts "Clock tree roots: $root_nets, [llength $gated_nets] gated nets"
set root_nets [concat $gated_nets [lrange $root_nets 1 end] [lindex $root_nets 0]]

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------

# The list replaces the flow's own arguments, so the fanout limit of the
# leaves and the buffer distance are repeated here from the settings.
set ::env(CTS_ARGS) [list \
  -clk_nets $root_nets \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -balance_levels \
  -max_skew 0.2 \
  -repair_clock_nets]
