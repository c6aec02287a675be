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
puts "Clock tree roots: $root_nets"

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
  -repair_clock_nets]
