# ----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_chains 8

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc pad_pin {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    utl::error FLW 42 "Pad $pad is not in the netlist."
  }
  return [$inst findITerm $pin]
}

proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 43 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net."
  }
  return $net
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# ----------------------------------------------------------------------------
# Test pads
# ----------------------------------------------------------------------------

set scan_enable [pin_net [pad_pin u_pad_scan_en p2c]]
set test_mode   [pin_net [pad_pin u_pad_test_mode p2c]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in_pin($chain)  [pad_pin u_pad_dbus_d_$chain p2c]
  set scan_out_pin($chain) [pad_pin u_pad_cand_d_$chain c2p]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# In test mode every register shifts on clk_core, but each functional domain
# reaches it through its own clock mux and tree. A chain keeps each domain in
# one run and changes domain only to or from the flops that clk_core clocks
# directly, because those changes are the functional crossings that the
# constraints already bound. It starts on the doublet-bus domain, which the
# scan inputs' functional pads feed, and ends on clk_core.
set domain_drivers {
  dbus *u_mux_dbus/u_cell
  tbus *u_mux_tbus/u_cell
  sclk *u_mux_sclk/u_cell
  rd   *u_mux_rd/u_cell
  core u_pad_clk_core
}
set segments {dbus {core 0} sclk {core 1} rd {core 2} tbus {core 3}}
set core_parts 4

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# Synchronizers
# Each cm_sync is one unit, its stages in order, so that stage 0's scan output
# feeds stage 1 and no chain ends on a first stage.
set units {}
set sync_stages [dict create]
foreach inst $flops {
  set name [plain_name $inst]
  if {[regexp {^(.*u_r?sync[^/]*/sync_q)\[(\d+)\]} $name -> prefix stage]} {
    dict set sync_stages $prefix $stage $inst
  } else {
    lappend units [list $inst]
  }
}
set inner_stages [dict create]
dict for {prefix stages} $sync_stages {
  set unit {}
  foreach stage [lsort -integer [dict keys $stages]] {
    lappend unit [dict get $stages $stage]
  }
  lappend units $unit
  foreach inst [lrange $unit 1 end] {
    dict set inner_stages $inst 1
  }
}

# Clock domain, entry and exit point of each unit
set pool [dict create]
foreach unit $units {
  set clock_net [pin_net [[lindex $unit 0] findITerm CLK]]
  set driver ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [plain_name [$iterm getInst]]

      # Behind a clock gate, the domain is that of the gate's clock
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        foreach input [[[[$iterm getInst] findITerm CLK] getNet] getITerms] {
          if {[$input isOutputSignal]} {
            set driver [plain_name [$input getInst]]
          }
        }
      }
    }
  }
  set domain ""
  foreach {label pattern} $domain_drivers {
    if {[string match $pattern $driver]} {
      set domain $label
    }
  }
  if {$domain eq ""} {
    utl::error FLW 44 "[plain_name [lindex $unit 0]] is clocked from '$driver', outside the test clock plan."
  }
  dict lappend pool $domain $unit
}

proc unit_entry {unit} {
  return [centre [[lindex $unit 0] getBBox]]
}
proc unit_exit {unit} {
  return [centre [[lindex $unit end] getBBox]]
}
proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength $unit]
  }
  return $size
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Chain k runs from dbus_d[k] to cand_d[k], and the cand_d pads stand west to
# east in bit order, so chain k takes the k-th share of each domain from the
# west. Shares are cut by flop count with the remainders passed round, so the
# chains differ by one flop at most.
set total [llength $flops]
set next_extra 0
dict for {domain domain_units} $pool {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [unit_entry $a] 0] - [lindex [unit_entry $b] 0]}
  }}} $domain_units]
  set count [unit_size $sorted]
  set base  [expr {$count / $scan_chains}]
  set extra [expr {$count % $scan_chains}]
  set carry 0
  set position 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set target [expr {$base + $carry + (($chain - $next_extra + $scan_chains) % $scan_chains < $extra ? 1 : 0)}]
    set share {}
    set size 0
    while {$position < [llength $sorted]} {
      set unit [lindex $sorted $position]
      if {$size > 0 && $size + [llength $unit] > $target && $chain < $scan_chains - 1} {
        break
      }
      lappend share $unit
      incr size [llength $unit]
      incr position
    }
    set carry [expr {$target - $size}]
    set ::scan_group($chain,$domain) $share
  }
  set next_extra [expr {($next_extra + $extra) % $scan_chains}]
}

# Balance the chains to within one flop by moving single clk_core flops from
# the longest chain to the shortest.
proc chain_size {chain} {
  set size 0
  foreach name [array names ::scan_group $chain,*] {
    incr size [unit_size $::scan_group($name)]
  }
  return $size
}
while 1 {
  set sizes {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [list $chain [chain_size $chain]]
  }
  set sizes [lsort -integer -index 1 $sizes]
  lassign [lindex $sizes 0] shortest low
  lassign [lindex $sizes end] longest high
  if {$high - $low <= 1} {
    break
  }
  set anchor [unit_exit [lindex $::scan_group($shortest,core) end]]
  set best -1
  set best_distance 0
  set index 0
  foreach unit $::scan_group($longest,core) {
    if {[llength $unit] == 1 && ($best < 0 || [distance [unit_entry $unit] $anchor] < $best_distance)} {
      set best $index
      set best_distance [distance [unit_entry $unit] $anchor]
    }
    incr index
  }
  lappend ::scan_group($shortest,core) [lindex $::scan_group($longest,core) $best]
  set ::scan_group($longest,core) [lreplace $::scan_group($longest,core) $best $best]
}

# Order
# clk_core's share is cut south to north into parts that alternate with the
# other domains, and each run is walked from the nearest unit onwards.
proc nearest_walk {units start} {
  set order {}
  set here $start
  while {[llength $units] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set gap [distance $here [unit_entry $unit]]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend order $unit
    set units [lreplace $units $best $best]
    set here [unit_exit $unit]
  }
  return $order
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set core_units [lsort -command {apply {{a b} {
    expr {[lindex [unit_entry $a] 1] - [lindex [unit_entry $b] 1]}
  }}} $::scan_group($chain,core)]
  set core_size [unit_size $core_units]
  set part 0
  set size 0
  for {set index 0} {$index < $core_parts} {incr index} {
    set core_part($index) {}
  }
  foreach unit $core_units {
    if {$size >= ($part + 1) * $core_size / double($core_parts) && $part < $core_parts - 1} {
      incr part
    }
    lappend core_part($part) $unit
    incr size [llength $unit]
  }

  set here [centre [$scan_in_pin($chain) getBBox]]
  set order($chain) {}
  foreach segment $segments {
    if {[lindex $segment 0] eq "core"} {
      set members $core_part([lindex $segment 1])
    } elseif {[info exists ::scan_group($chain,$segment)]} {
      set members $::scan_group($chain,$segment)
    } else {
      set members {}
    }
    foreach unit [nearest_walk $members $here] {
      lappend order($chain) {*}$unit
      set here [unit_exit $unit]
    }
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mux_master    [[ord::get_db] findMaster sg13g2_mux2_2]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# A scan hop longer than this gets a buffer beside the flop that drives it,
# so that the flop's functional paths see one input pin, not the long wire.
# Hops inside a synchronizer get none, since a first stage may feed nothing
# but its next stage.
set hop_limit [expr {100 * $dbu}]
set hop_buffers 0

proc hop_buffer {net master location name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block [regsub {^u_} $name {}]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $net
    } else {
      [$buffer findITerm [$mterm getName]] connect $output
    }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $output
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [pin_net $scan_in_pin($chain)]
  set driver ""
  set wire 0
  set here [centre [$scan_in_pin($chain) getBBox]]
  set index 0
  foreach inst $order($chain) {
    set there [centre [$inst getBBox]]
    set scan_net $previous
    if {$driver ne "" && ![dict exists $inner_stages $inst] && [distance $here $there] > $hop_limit} {
      set scan_net [hop_buffer $previous $buffer_master [$driver getLocation] u_scan_hop_${chain}_$index]
      incr hop_buffers
    }
    [$inst findITerm SCD] connect $scan_net
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_q_${chain}_$index]
    }
    set previous [$output getNet]
    set driver $inst
    set wire [expr {$wire + [distance $here $there]}]
    set here $there
    incr index
  }

  # Scan output mux between the core's cand_d driver and the pad, beside the pad
  set functional [pin_net $scan_out_pin($chain)]
  set pad_x [lindex [centre [$scan_out_pin($chain) getBBox]] 0]
  set there [list $pad_x [expr {[$core_box yMax] - 2 * $row_height}]]
  set scan_net $previous
  if {[distance $here $there] > $hop_limit} {
    set scan_net [hop_buffer $previous $buffer_master [$driver getLocation] u_scan_hop_${chain}_$index]
    incr hop_buffers
  }
  set mux [odb::dbInst_create $block $mux_master u_scan_out_$chain]
  set mux_net [odb::dbNet_create $block scan_out_$chain]
  $scan_out_pin($chain) disconnect
  $scan_out_pin($chain) connect $mux_net
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $scan_net
  [$mux findITerm S]  connect $test_mode
  [$mux findITerm X]  connect $mux_net
  $mux setLocation {*}$there
  $mux setPlacementStatus PLACED
  set wire [expr {$wire + [distance $here $there]}]

  # Report
  set changes 0
  set clock_net ""
  foreach inst $order($chain) {
    set net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "" && $net ne $clock_net} {
      incr changes
    }
    set clock_net $net
  }
  puts [format "Scan chain %d: dbus_d\[%d\] to cand_d\[%d\], %d flops, %d clock changes, %.0f um of scan wire" \
    $chain $chain $chain [llength $order($chain)] $changes [expr {double($wire) / $dbu}]]
}

global_connect
puts "Scan stitch: $total scan flops in $scan_chains chains, $hop_buffers hop buffers, SCE on [$scan_enable getName]"
