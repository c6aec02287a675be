# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan targets
# ----------------------------------------------------------------------------

set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {DIE_SIDE EDGE_STRIP SLICE_EDGE_GAP SLICE_CHANNEL MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    puts "FAIL  $name is not set in $::env(FLOW_CONFIG)"
    exit 1
  }
}
set strip   [dict get $settings EDGE_STRIP]
set channel [dict get $settings SLICE_CHANNEL]
set edge_gap [dict get $settings SLICE_EDGE_GAP]
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y

# Design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(FLOOR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w   [um [$die dx]]
set die_h   [um [$die dy]]
set core_xl [um [$core xMin]]
set core_yl [um [$core yMin]]
set core_xh [um [$core xMax]]
set core_yh [um [$core yMax]]
set row_h   [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# ----------------------------------------------------------------------------
# Die, core and utilization
# ----------------------------------------------------------------------------

check [expr {abs($die_w - $die_h) < 0.001 && abs($die_w - [dict get $settings DIE_SIDE]) < 0.001}] \
  [format "die is square at %.2f um (setting %s)" $die_w [dict get $settings DIE_SIDE]]

set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    # fill cells of a routed DEF hold no logic
    if {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {($core_xh - $core_xl) * ($core_yh - $core_yl)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check [expr {$unplaced == 0}] "every instance is placed ($unplaced not)"
check [expr {$utilization <= 0.60}] [format \
  "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2) at most 60%%" \
  [expr {100.0 * $utilization}] $cell_area $macro_area $core_area]

# ----------------------------------------------------------------------------
# SRAM slices
# ----------------------------------------------------------------------------

# slice, side, corner, outer SRAM path, inner SRAM path
set slices {
  D west south u_core/u_lbuf/u_ram_d/u_mem u_core/u_derand/u_ram_d/u_mem
  T east north u_core/u_lbuf/u_ram_t/u_mem u_core/u_derand/u_ram_t/u_mem
  C east south u_core/u_lbuf/u_ram_c/u_mem u_core/u_derand/u_ram_c/u_mem
}
check [expr {[llength $macros] == 6}] "six SRAMs ([llength $macros] found)"

set keep_outs {}
foreach {slice side corner outer_path inner_path} $slices {
  set outer [$block findInst [string map {/ \\/} $outer_path]]
  set inner [$block findInst [string map {/ \\/} $inner_path]]
  if {$outer eq "NULL" || $inner eq "NULL"} {
    check 0 "slice $slice: $outer_path and $inner_path exist"
    continue
  }
  set outer_box [$outer getBBox]
  set inner_box [$inner getBBox]

  if {$side eq "west"} {
    set gaps [list [expr {[um [$outer_box xMin]] - $core_xl}] [expr {[um [$inner_box xMin]] - $core_xl}]]
  } else {
    set gaps [list [expr {$core_xh - [um [$outer_box xMax]]}] [expr {$core_xh - [um [$inner_box xMax]]}]]
  }
  set site_w [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  check [expr {abs([lindex $gaps 0] - $edge_gap) <= $site_w && abs([lindex $gaps 1] - $edge_gap) <= $site_w}] [format \
    "slice %s stands %.2f and %.2f um from the %s core edge (setting %s)" $slice {*}$gaps $side $edge_gap]

  if {$corner eq "south"} {
    set strip_um [expr {[um [$outer_box yMin]] - $core_yl}]
    set gap_um   [expr {[um [$inner_box yMin]] - [um [$outer_box yMax]]}]
    set orients  {MX R0}
  } else {
    set strip_um [expr {$core_yh - [um [$outer_box yMax]]}]
    set gap_um   [expr {[um [$outer_box yMin]] - [um [$inner_box yMax]]}]
    set orients  {R0 MX}
  }
  check [expr {abs($strip_um - $strip) <= $row_h}] [format \
    "slice %s leaves a %.2f um strip at the %s edge (setting %s)" $slice $strip_um $corner $strip]
  check [expr {abs($gap_um - $channel) <= $row_h}] [format \
    "slice %s channel is %.2f um (setting %s)" $slice $gap_um $channel]
  check [expr {[$outer getOrient] eq [lindex $orients 0] && [$inner getOrient] eq [lindex $orients 1]}] \
    "slice $slice orientations [$outer getOrient] [$inner getOrient], pins facing the channel ($orients)"
  check [expr {[$outer getPlacementStatus] in {FIRM FIXED LOCKED} && [$inner getPlacementStatus] in {FIRM FIXED LOCKED}}] \
    "slice $slice SRAMs are fixed"

  # Halos and the edge strip beside the slice hold no cells.
  foreach box [list $outer_box $inner_box] {
    lappend keep_outs [list "halo of slice $slice" \
      [expr {max([um [$box xMin]] - $halo_x, $core_xl)}] [expr {max([um [$box yMin]] - $halo_y, $core_yl)}] \
      [expr {min([um [$box xMax]] + $halo_x, $core_xh)}] [expr {min([um [$box yMax]] + $halo_y, $core_yh)}]]
  }
  set slice_xl [expr {$side eq "west" ? $core_xl : min([um [$outer_box xMin]], [um [$inner_box xMin]])}]
  set slice_xh [expr {$side eq "east" ? $core_xh : max([um [$outer_box xMax]], [um [$inner_box xMax]])}]
  if {$corner eq "south"} {
    lappend keep_outs [list "strip under slice $slice" $slice_xl $core_yl $slice_xh [um [$outer_box yMin]]]
  } else {
    lappend keep_outs [list "strip over slice $slice" $slice_xl [um [$outer_box yMax]] $slice_xh $core_yh]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

foreach keep_out $keep_outs {
  lassign $keep_out label xl yl xh yh
  set inside 0
  set example ""
  foreach inst $cells {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $xl + 0.001 && [um [$box xMin]] < $xh - 0.001 &&
        [um [$box yMax]] > $yl + 0.001 && [um [$box yMin]] < $yh - 0.001} {
      incr inside
      set example [plain_name $inst]
    }
  }
  check [expr {$inside == 0}] [format "%s (%.1f %.1f %.1f %.1f) holds no cell%s" $label $xl $yl $xh $yh \
    [expr {$inside ? " ($inside, such as $example)" : ""}]]
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# Edge of each pad, by the nearest die edge
set edges {north east south west}
foreach edge $edges {
  set on_edge($edge) {}
}
set corners 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "sg13g2_Corner"} {
    incr corners
  }
  if {![string match sg13g2_IOPad* $name]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set distance [dict create north [expr {$die_h - $y}] east [expr {$die_w - $x}] south $y west $x]
  set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  if {$edge in {north south}} {
    lappend on_edge($edge) [list [plain_name $inst] $x $name [um [$box xMin]] [um [$box xMax]]]
  } else {
    lappend on_edge($edge) [list [plain_name $inst] $y $name [um [$box yMin]] [um [$box yMax]]]
  }
}
check [expr {$corners == 4}] "four corner cells ($corners)"

proc port_of {pad_name} {
  return [regsub {_(\d+)$} [string range $pad_name 6 end] {[\1]}]
}

# Plan edge of each signal port; the two hit buses turn a corner.
proc plan_edge {port} {
  switch -glob -- $port {
    dbus_* { return "west south" }
    tbus_* { return "east north" }
    cand_d* - clk_out - ro_d - ro_busy { return north }
    default { return south }
  }
}

foreach edge $edges {
  set pads [lsort -real -index 1 $on_edge($edge)]
  check [expr {[llength $pads] == 21}] "$edge edge holds 21 pads ([llength $pads])"
  set supplies {}
  set misplaced {}
  set wrong_cell {}
  foreach pad $pads {
    lassign $pad pad_name position master
    if {[string match sg13g2_IOPad*V?? $master] || [string match sg13g2_IOPad*Vdd $master] || [string match sg13g2_IOPad*Vss $master]} {
      lappend supplies [string range $pad_name 6 end]
      if {![string match *_[string index $edge 0] $pad_name]} {
        lappend misplaced $pad_name
      }
      continue
    }
    set port [port_of $pad_name]
    if {$edge ni [plan_edge $port]} {
      lappend misplaced $pad_name
    }
    set bterm [$block findBTerm $port]
    set expected [expr {$bterm ne "NULL" && [[$bterm getNet] getName] ne "" ? ([$bterm getIoType] eq "INPUT" ? "sg13g2_IOPadIn" : "sg13g2_IOPadOut16mA") : ""}]
    if {$master ne $expected} {
      lappend wrong_cell $pad_name
    }
  }
  check [expr {[llength $misplaced] == 0}] "$edge pads on their plan edge[expr {[llength $misplaced] ? " (not: $misplaced)" : ""}]"
  check [expr {[llength $wrong_cell] == 0}] "$edge pads of the port's kind[expr {[llength $wrong_cell] ? " (not: $wrong_cell)" : ""}]"
  set expected_supplies [dict get {
    west  {vdd_w vss_w iovdd_w}
    north {vss_n iovdd_n iovss_n}
    east  {vdd_e vss_e iovss_e}
    south {vdd_s iovdd_s iovss_s}
  } $edge]
  check [expr {[lsort $supplies] eq [lsort $expected_supplies]}] "$edge supply pads $supplies"
}

# Pads that break the contact spacing rule where they abut stand apart.
set spaced_pairs {
  {sg13g2_IOPadIn    sg13g2_IOPadVdd}
  {sg13g2_IOPadIOVdd sg13g2_IOPadVdd}
  {sg13g2_IOPadIOVdd sg13g2_IOPadIn}
  {sg13g2_IOPadIOVdd sg13g2_IOPadVss}
  {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
}
foreach edge $edges {
  set abutting {}
  set pads [lsort -real -index 1 $on_edge($edge)]
  foreach left [lrange $pads 0 end-1] right [lrange $pads 1 end] {
    foreach pair $spaced_pairs {
      if {[lindex $left 2] eq [lindex $pair 0] && [lindex $right 2] eq [lindex $pair 1] &&
          [lindex $right 3] - [lindex $left 4] < 0.999} {
        lappend abutting "[lindex $left 0]|[lindex $right 0]"
      }
    }
  }
  check [expr {[llength $abutting] == 0}] "$edge pads that may not abut stand apart[expr {[llength $abutting] ? " (not: $abutting)" : ""}]"
}

# The hit buses turn a corner: the doublet bus holds the nine westmost pads of
# the south edge, the triplet bus the seven eastmost of the north edge.
proc bus_run {pads prefix count from_end} {
  set signals {}
  foreach pad $pads {
    set name [lindex $pad 0]
    if {![regexp {_(vdd|vss|iovdd|iovss)_[nesw]$} $name]} {
      lappend signals [port_of $name]
    }
  }
  if {$from_end} {
    set signals [lreverse $signals]
  }
  set run 0
  foreach port $signals {
    if {![string match $prefix $port]} {
      break
    }
    incr run
  }
  set total [llength [lsearch -all -glob $signals $prefix]]
  return [expr {$run == $count && $total == $count}]
}
check [bus_run [lsort -real -index 1 $on_edge(south)] dbus_* 9 0] "doublet bus takes the nine westmost south pads"
check [bus_run [lsort -real -index 1 $on_edge(north)] tbus_* 7 1] "triplet bus takes the seven eastmost north pads"

# Every port reaches its own pad.
set unmatched {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set pad_name u_pad_[string map {[ _ ] {}} $port]
  set found 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $pad_name && [[$iterm getMTerm] getName] eq "pad"} {
      set found 1
    }
  }
  if {!$found} {
    lappend unmatched $port
  }
}
check [expr {[llength $unmatched] == 0}] "every port reaches its pad u_pad_<port>[expr {[llength $unmatched] ? " (not: $unmatched)" : ""}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

check [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signals route up to [dict get $settings MAX_ROUTING_LAYER] (Metal5)"
check [expr {[dict get $settings MIN_ROUTING_LAYER] in {Metal1 Metal2}}] \
  "signals route from [dict get $settings MIN_ROUTING_LAYER] (Metal1 or Metal2)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_chains 8

# A register is a kit flop (clock pin and Q) or latch (gate pin and Q). The
# SRAMs are blocks and stay out of scan.
proc is_register {master} {
  if {![$master isCore] || [$master findMTerm Q] eq "NULL"} {
    return 0
  }
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"}]
}

# Buffers and delay cells that repair puts on scan nets are passed through.
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $name] || [string match {sg13g2_dlygate*} $name]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The router's antenna diodes hang on signal nets but carry no signal
proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Loads of a net beyond any buffers, and the buffer tree's nets
proc net_loads {net} {
  set loads {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_diode $inst]} {
        continue
      }
      if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $nets]
}

# Driver of a net ahead of any buffers
proc net_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return "[plain_name $inst]/[[$driver getMTerm] getName]"
    }
    set net [input_net $inst]
  }
  return ""
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    return NULL
  }
  return [[$inst findITerm $pin] getNet]
}

# Spare flops (flow/spare_cells.tcl) stand outside the chains: a register
# named spare_* whose outputs are all open is one, and is not counted.
proc is_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Registers and scan flops. A spare flop that a metal revision's patch
# table connects (FLOOR_PATCH_REGISTERS) stays out of the chains as well.
set patch_registers {}
if {[info exists ::env(FLOOR_PATCH_REGISTERS)]} {
  set patch_registers $::env(FLOOR_PATCH_REGISTERS)
}
set registers {}
set plain_registers {}
set spare_flops 0
set patch_flops 0
foreach inst $cells {
  if {[is_spare $inst]} {
    incr spare_flops [is_register [$inst getMaster]]
    continue
  }
  if {[$inst getName] in $patch_registers && [is_register [$inst getMaster]]} {
    incr patch_flops
    continue
  }
  if {[is_register [$inst getMaster]]} {
    lappend registers $inst
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      lappend plain_registers [plain_name $inst]
    }
  }
}
set scan_cells [expr {[llength $registers] - [llength $plain_registers]}]
check [expr {[llength $registers] > 0 && [llength $plain_registers] == 0
              && $patch_flops == [llength $patch_registers]}] [format \
  "every register but the %d spare flops and %d of %d patched ones is a scan flop (%d registers%s)" \
  $spare_flops $patch_flops [llength $patch_registers] [llength $registers] \
  [expr {[llength $plain_registers] ? ", not: [lrange $plain_registers 0 4]" : ""}]]

# Last stage of each synchronizer (cm_sync flops sync_q[0], sync_q[1], ...)
set sync_pattern {^(.*u_r?sync[^/]*/sync_q)\[(\d+)\]}
set sync_last [dict create]
foreach inst $registers {
  if {[regexp $sync_pattern [plain_name $inst] -> prefix stage]} {
    if {![dict exists $sync_last $prefix] || [dict get $sync_last $prefix] < $stage} {
      dict set sync_last $prefix $stage
    }
  }
}

# Chains
# Each chain is traced from its scan input pad through the SCD pins to a mux
# whose A1 input it reaches, and which drives the scan output pad.
set in_chain [dict create]
set lengths {}
set broken {}
set sync_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out_mux ""
  set out_driver [net_source [pin_net u_pad_cand_d_$chain c2p]]
  if {[regexp {^(.*)/X$} $out_driver -> mux_name]} {
    set out_mux [$block findInst $mux_name]
  }
  set net [pin_net u_pad_dbus_d_$chain p2c]
  set order {}
  set ending ""
  set mux ""
  while {$net ne "NULL" && $ending eq "" && $mux eq ""} {
    set scan_loads {}
    set mux_loads {}
    foreach iterm [lindex [net_loads $net] 0] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend scan_loads [$iterm getInst]
      } elseif {$pin eq "A1" && [$iterm getInst] eq $out_mux} {
        lappend mux_loads [$iterm getInst]
      }
    }
    if {[llength $scan_loads] == 1 && [llength $mux_loads] == 0} {
      set inst [lindex $scan_loads 0]
      if {[dict exists $in_chain $inst]} {
        set ending "[plain_name $inst] is reached twice"
        break
      }
      dict set in_chain $inst $chain
      lappend order $inst
      set net [[$inst findITerm Q] getNet]
    } elseif {[llength $scan_loads] == 0 && [llength $mux_loads] == 1} {
      set mux [lindex $mux_loads 0]
    } else {
      set ending "[llength $scan_loads] scan inputs and [llength $mux_loads] muxes after [llength $order] flops"
    }
  }

  # Scan output
  set output_ok 0
  if {$mux ne ""} {
    set out_loads [lindex [net_loads [output_net $mux]] 0]
    set reaches_pad 0
    foreach iterm $out_loads {
      if {[plain_name [$iterm getInst]] eq "u_pad_cand_d_$chain" && [[$iterm getMTerm] getName] eq "c2p"} {
        set reaches_pad 1
      }
    }
    set select [net_source [[$mux findITerm S] getNet]]
    set functional [net_source [[$mux findITerm A0] getNet]]
    set output_ok [expr {$reaches_pad && [llength $out_loads] == 1 && $select eq "u_pad_test_mode/p2c" &&
                         $functional ne "" && ![string match u_pad_* $functional]}]
    if {!$output_ok} {
      set ending "mux [plain_name $mux] drives [llength $out_loads] pins, pad $reaches_pad, select $select, A0 from $functional"
    }
  } elseif {$ending eq ""} {
    set ending "no net after [llength $order] flops"
  }
  if {!$output_ok} {
    lappend broken "chain $chain: $ending"
  }
  lappend lengths [llength $order]

  # A synchronizer's stages follow each other, and a chain never ends on an
  # inner stage, so no first stage feeds anything but its own next stage.
  set names [lmap inst $order {plain_name $inst}]
  foreach name $names next [lrange $names 1 end] {
    if {![regexp $sync_pattern $name -> prefix stage]} {
      continue
    }
    if {$stage < [dict get $sync_last $prefix] && ![string match "$prefix\\\[[expr {$stage + 1}]\\\]*" $next]} {
      lappend sync_faults "$name -> [expr {$next eq "" ? "scan output" : $next}]"
    }
  }
}
puts "INFO  chain lengths $lengths"
check [expr {[llength $broken] == 0}] \
  "$scan_chains chains from dbus_d\[k\] to a test_mode mux before cand_d\[k\][expr {[llength $broken] ? " (not: [join $broken {; }])" : ""}]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
check [expr {$longest - $shortest <= 1}] "chain lengths within one flop ($shortest to $longest)"
check [expr {[dict size $in_chain] == $scan_cells && $scan_cells > 0}] \
  "every scan flop is in one chain ([dict size $in_chain] of $scan_cells)"
check [expr {[llength $sync_faults] == 0}] \
  "each synchronizer stage feeds only its next stage[expr {[llength $sync_faults] ? " (not: [lrange $sync_faults 0 3])" : ""}]"

# Scan enable
# Every SCE pin, of the scan flops and of the clock gates, hangs on a buffer
# tree from the scan_en pad, and no net of the tree drives more pins than the
# kit's fanout limit of 8.
set clock_gates 0
foreach inst $cells {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr clock_gates
  }
}
lassign [net_loads [pin_net u_pad_scan_en p2c]] enable_loads enable_nets
set enabled 0
set gates_enabled 0
foreach iterm $enable_loads {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      incr gates_enabled
    } else {
      incr enabled
    }
  }
}
set diodes 0
foreach net $enable_nets {
  foreach iterm [$net getITerms] {
    incr diodes [is_diode [$iterm getInst]]
  }
}
puts "INFO  $diodes antenna diodes on the scan_en tree, not counted as loads"
set widest 0
foreach net $enable_nets {
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
check [expr {$enabled == $scan_cells && $gates_enabled == $clock_gates
              && [llength $enable_loads] == $scan_cells + $clock_gates}] \
  "scan_en reaches every SCE pin and nothing else ($enabled of $scan_cells flops, $gates_enabled of $clock_gates clock gates, [llength $enable_loads] loads)"
check [expr {[llength $enable_nets] > 1 && $widest <= 8}] \
  "scan_en has a buffer tree ([llength $enable_nets] nets, at most $widest loads a net)"

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------

# Each SRAM lies inside the core, on the manufacturing grid, clear of the others
set grid_dbu [expr {round(0.005 * $dbu)}]
set illegal {}
set sram_boxes {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[um [$box xMin]] >= $core_xl && [um [$box yMin]] >= $core_yl
                    && [um [$box xMax]] <= $core_xh && [um [$box yMax]] <= $core_yh}]
  set on_grid [expr {[$box xMin] % $grid_dbu == 0 && [$box yMin] % $grid_dbu == 0}]
  if {!$inside || !$on_grid} {
    lappend illegal [plain_name $inst]
  }
  foreach other $sram_boxes {
    lassign $other name xl yl xh yh
    if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
      lappend illegal "[plain_name $inst] over $name"
    }
  }
  lappend sram_boxes [list [plain_name $inst] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check [expr {[llength $illegal] == 0}] \
  "every SRAM inside the core, on grid, clear of the others[expr {[llength $illegal] ? " (not: $illegal)" : ""}]"

# Every supply pin of every cell and macro is on a supply net
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend unconnected "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {$supply_pins > 0 && [llength $unconnected] == 0}] \
  "every supply pin is on a supply net ($supply_pins pins[expr {[llength $unconnected] ? ", not: [lrange $unconnected 0 5]" : ""}])"

# ----------------------------------------------------------------------------
# Revision code
# ----------------------------------------------------------------------------

# Each bit of the revision in CHIP_ID has a tiehi and a tielo cell that abut
# in one row. The bit net joins one of them, the other's output is open, and
# the bit reads 1 on the tiehi. A metal revision's layout gives its own value
# in FLOOR_REVISION.
set revision [expr {[info exists ::env(FLOOR_REVISION)] ? $::env(FLOOR_REVISION) : 0x20}]

set ::row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::row_boxes [list [$box xMin] [$box yMin] [$box xMax]]
}

# bit -> hi|lo -> instance, and the count of revision cells found
proc revision_pairs {} {
  set pairs [dict create]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {/u_rev/g_bit\[(\d+)\]\.u_(hi|lo)$} [plain_name $inst] -> bit kind]} {
      dict set pairs $bit $kind $inst
      incr count
    }
  }
  return [list $pairs $count]
}

# Faults of the revision code against a value, a line for each pair, and
# the value that the bits read
proc revision_faults {value} {
  lassign [revision_pairs] pairs count
  set faults {}
  set lines {}
  if {$count != 16 || [dict size $pairs] != 8} {
    lappend faults "$count revision cells in [dict size $pairs] bits, not 16 in 8"
  }
  set read 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set cells {}
    foreach {kind master pin} {hi sg13g2_tiehi L_HI lo sg13g2_tielo L_LO} {
      if {![dict exists $pairs $bit $kind]} {
        lappend faults "bit $bit has no u_$kind"
        continue
      }
      set inst [dict get $pairs $bit $kind]
      if {[[$inst getMaster] getName] ne $master || [$inst findITerm $pin] eq "NULL"} {
        lappend faults "bit $bit u_$kind is a [[$inst getMaster] getName], not a $master"
        continue
      }
      lappend cells $inst $pin
    }
    if {[llength $cells] != 4} {
      continue
    }
    lassign $cells hi hi_pin lo lo_pin

    # Side by side in one row
    set a [$hi getBBox]
    set b [$lo getBBox]
    set in_row 0
    foreach row $::row_boxes {
      lassign $row xl y xh
      if {$y == [$a yMin] && $xl <= min([$a xMin], [$b xMin]) && max([$a xMax], [$b xMax]) <= $xh} {
        set in_row 1
      }
    }
    if {![$hi isPlaced] || ![$lo isPlaced] || !$in_row || [$a yMin] != [$b yMin] ||
        ([$a xMax] != [$b xMin] && [$b xMax] != [$a xMin])} {
      lappend faults [format "bit %d cells at (%.2f, %.2f) and (%.2f, %.2f) do not abut in one row" $bit \
        [um [$a xMin]] [um [$a yMin]] [um [$b xMin]] [um [$b yMin]]]
    }

    # Exactly one cell on the bit net, and nothing else driving it
    set driving {}
    foreach {inst pin} $cells {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driving $inst $net
      }
    }
    if {[llength $driving] != 2} {
      lappend faults "bit $bit has [expr {[llength $driving] / 2}] cells on a net with loads, not one"
      continue
    }
    lassign $driving inst net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
        lappend faults "bit $bit net [$net getName] is also driven by [plain_name [$iterm getInst]]"
      }
    }
    set high [expr {$inst eq $hi}]
    set read [expr {$read | ($high << $bit)}]
    lappend lines [format "bit %d on %s, tiehi (%.2f, %.2f), tielo (%.2f, %.2f), net %s" $bit \
      [expr {$high ? "tiehi" : "tielo"}] [um [$a xMin]] [um [$a yMin]] [um [$b xMin]] [um [$b yMin]] \
      [string map {\\ {}} [$net getName]]]
  }
  if {$read != $value} {
    lappend faults [format "the bits read 0x%02X, not 0x%02X" $read $value]
  }
  return [list $faults $lines $read]
}

lassign [revision_faults $revision] revision_found revision_lines revision_read
foreach line $revision_lines {
  puts "INFO  revision $line"
}
check [expr {[llength $revision_found] == 0}] [format \
  "revision code: 16 tie cells abut in pairs, one on each bit net, reading 0x%02X%s" $revision \
  [expr {[llength $revision_found] ? " (not: [join [lrange $revision_found 0 3] {; }])" : ""}]]

# Planted faults in the first bit that reads right: its tielo one row up,
# then its bit net moved to the other cell. Each must add a fault of its
# own, and is undone after.
lassign [revision_pairs] pairs
set bit 0
while {$bit < 7 && (($revision_read ^ $revision) >> $bit) & 1} {
  incr bit
}
if {[dict exists $pairs $bit hi] && [dict exists $pairs $bit lo]} {
  set hi [dict get $pairs $bit hi]
  set lo [dict get $pairs $bit lo]
  lassign [$lo getLocation] x y
  set status [$lo getPlacementStatus]
  $lo setPlacementStatus PLACED
  $lo setLocation $x [expr {$y + [[$lo getMaster] getHeight]}]
  set planted [lindex [revision_faults $revision] 0]
  $lo setLocation $x $y
  $lo setPlacementStatus $status
  set added [lmap fault $planted {expr {$fault in $revision_found ? [continue] : $fault}}]
  check [expr {[llength $added] > 0}] "revision check finds bit $bit's pair pulled one row apart (planted)"

  set hi_pin [$hi findITerm L_HI]
  set lo_pin [$lo findITerm L_LO]
  set hi_net [$hi_pin getNet]
  set lo_net [$lo_pin getNet]
  foreach iterm [list $hi_pin $lo_pin] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach iterm [list $hi_pin $lo_pin] net [list $lo_net $hi_net] {
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  set planted [lindex [revision_faults $revision] 0]
  foreach iterm [list $hi_pin $lo_pin] net [list $hi_net $lo_net] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  set added [lmap fault $planted {expr {$fault in $revision_found ? [continue] : $fault}}]
  check [expr {[llength $added] > 0}] "revision check finds bit $bit's net moved to the other cell (planted)"
} else {
  check 0 "revision check has bit $bit's pair to plant faults in"
}

# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
