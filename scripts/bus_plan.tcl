# ----------------------------------------------------------------------------
# bus_plan.tcl : long buses of the routed chip at one corner
# ----------------------------------------------------------------------------

# Inputs from the environment
#   BUS_DB         routed database
#   BUS_SPEF       its extracted parasitics, scaled to the corner
#   BUS_CAP_SCALE  capacitance unit that this SPEF must carry, in pF
#   BUS_SDC        functional constraints
#   BUS_CORNER     slow (setup) or fast (hold)
#   BUS_TABLE      bus figures written here, one Tcl list a line
proc fail {text} {
  puts stderr "bus_plan: $text"
  exit 1
}

foreach name {BUS_DB BUS_SPEF BUS_CAP_SCALE BUS_SDC BUS_CORNER BUS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set."
  }
}
foreach name {BUS_DB BUS_SPEF BUS_SDC} {
  if {![file readable $::env($name)] || ![file isfile $::env($name)]} {
    fail "$name $::env($name) cannot be read."
  }
}

# ----------------------------------------------------------------------------
# One corner, as sign-off times it
# ----------------------------------------------------------------------------

# Setup is checked at the slow corner and hold at the fast corner, each in a
# session that loads only its own corner's libraries and parasitics, so that
# no clock takes another corner's latency.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_lib   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner   $::env(BUS_CORNER)
switch $corner {
  slow {
    lassign {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} cells pads srams
    set check setup
    set slack_property slack_max
    set path_delay max
  }
  fast {
    lassign {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} cells pads srams
    set check hold
    set slack_property slack_min
    set path_delay min
  }
  default {
    fail "unknown corner $corner, expected slow or fast."
  }
}

# The corner SPEFs differ only in their capacitance unit, so the unit is
# checked to catch a SPEF of the wrong corner.
set spef [open $::env(BUS_SPEF)]
set cap_unit ""
while {[gets $spef line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> cap_unit]} {
    break
  }
  if {[regexp {^\*D_NET} $line]} {
    break
  }
}
close $spef
if {![string is double -strict $cap_unit]} {
  fail "$::env(BUS_SPEF) has no *C_UNIT in pF ahead of its nets."
}
if {abs($cap_unit - $::env(BUS_CAP_SCALE)) > 1e-6} {
  fail "$::env(BUS_SPEF) carries *C_UNIT $cap_unit PF, the $corner corner takes $::env(BUS_CAP_SCALE) PF."
}

read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $io_lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$srams.lib
}

read_db $::env(BUS_DB)
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
source $::env(PNR_TIMER_TCL)
read_spef $::env(BUS_SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# Drivers whose nets the SPEF leaves out in whole or in part, one a line
# under the count of each section
set unannotated [dict create]
set counts [dict create]
set listed [dict create]
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set counts $section $count
    dict set listed $section 0
  } elseif {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
    dict set unannotated $pin 1
    dict incr listed $section
  } elseif {[string trim $line] ne ""} {
    fail "unexpected line in the annotation report: $line"
  }
}
foreach section {unannotated "partially unannotated"} {
  if {![dict exists $counts $section]} {
    fail "the annotation report has no section of $section drivers."
  }
  if {[dict get $counts $section] != [dict get $listed $section]} {
    fail "the annotation report counts [dict get $counts $section] $section drivers and lists [dict get $listed $section]."
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------

# Each bus runs from the outputs of its source cells to data inputs of its
# destination cells. On the way it may pass repeaters, registers that are not
# its source (its stations), and ahead of the first station the logic of its
# own unit named under "through", such as the load enable of a station.
set trigger_units {u_core/u_align/* u_core/u_decl/* u_core/u_maj/* u_core/u_matrix/* u_core/u_ttc/*}

#   Bus                     From                                              Through               To
set buses [list \
  {"Doublet pins"          {u_pad_dbus_d_* u_pad_dbus_l1a u_pad_dbus_bcr}   {}                    {u_core/u_dcap/*}} \
  {"Triplet pins"          {u_pad_tbus_d_*}                                 {}                    {u_core/u_tcap/*}} \
  {"Doublet read (s0)"     {u_core/u_dcap/rd_*}                             {}                    {u_core/u_align/* u_core/u_ttc/*}} \
  {"Triplet read (s0)"     {u_core/u_tcap/rd_*}                             {}                    {u_core/u_align/* u_core/u_ttc/*}} \
  {"Candidates"            {u_core/u_select/ranked_q u_core/u_select/rank_valid}
                                                                            {u_core/u_select/*}   {u_core/u_candtx/*}} \
  {"Write word D"          {u_core/u_lbuf/hand_d}                           {u_core/u_lbuf/*}     {u_core/u_lbuf/u_ram_d/u_mem}} \
  {"Write word T"          {u_core/u_lbuf/hand_t}                           {u_core/u_lbuf/*}     {u_core/u_lbuf/u_ram_t/u_mem}} \
  {"Write word C"          {u_core/u_lbuf/hand_c}                           {u_core/u_lbuf/*}     {u_core/u_lbuf/u_ram_c/u_mem}} \
  {"Derandomizer bytes D"  {u_core/u_derand/latch_d}                        {u_core/u_derand/*}   {u_core/u_fmt/*}} \
  {"Derandomizer bytes T"  {u_core/u_derand/latch_t}                        {u_core/u_derand/*}   {u_core/u_fmt/*}} \
  {"Derandomizer bytes C"  {u_core/u_derand/latch_c}                        {u_core/u_derand/*}   {u_core/u_fmt/*}} \
  [list "Configuration"    {u_core/u_regs/g_cfg.value_q}                    {}                    $trigger_units] \
]

# Scan, clock and reset pins carry no bus data
set control_pins {SCD SCE CLK RESET_B SET_B A_CLK}

# Search bounds
set max_stations 2
set max_logic_depth 6

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Names are matched without bit indices and the register suffix that
# synthesis appends ($_DFFE_PP0P_ and the like).
proc matches {name patterns} {
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\$.*$} $name {} name
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate|dlyb|clkbuf_|clkinv_)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Depth-first search from a net toward the destination. A net, cell or pin is
# kept only if some path through it arrives there.
proc reach {net stations depth} {
  global bus_from bus_through bus_to control_pins max_stations max_logic_depth
  global memo kept_nets kept_cells station_pins arrivals
  set key "[$net getId],$stations"
  if {[dict exists $memo $key]} {
    return [dict get $memo $key]
  }
  dict set memo $key 0
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {[lsearch -exact $control_pins $pin_name] >= 0} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain_name $inst]
    set onward 0
    if {[matches $name $bus_to]} {
      lappend arrivals [list $iterm $stations]
      set onward 1
    } elseif {[matches $name $bus_from]} {
      continue
    } elseif {[is_repeater $inst]} {
      foreach out [output_nets $inst] {
        if {[reach $out $stations $depth]} {
          set onward 1
          dict set kept_cells $name repeater
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      if {$pin_name eq "D" && $stations < $max_stations} {
        foreach out [output_nets $inst] {
          if {[reach $out [expr {$stations + 1}] 0]} {
            set onward 1
            dict set kept_cells $name station
            dict set station_pins "$name/$pin_name" 1
          }
        }
      }
    } elseif {[matches $name $bus_through] && $stations == 0 && $depth < $max_logic_depth} {
      foreach out [output_nets $inst] {
        if {[reach $out $stations [expr {$depth + 1}]]} {
          set onward 1
          dict set kept_cells $name logic
        }
      }
    }
    if {$onward} {
      set found 1
    }
  }
  if {$found} {
    dict set kept_nets [$net getId] $net
  }
  dict set memo $key $found
  return $found
}

# Driver of a net, followed back through repeaters
proc root_driver {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return "[plain_name $inst]/[[$driver getMTerm] getName]"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return "[plain_name $inst]/[[$driver getMTerm] getName]"
    }
    set net $input
  }
}

proc add_length {table_name key length} {
  upvar $table_name table
  if {[dict exists $table $key]} {
    set length [expr {[dict get $table $key] + $length}]
  }
  dict set table $key $length
}

# Routed length of a net by layer, in um. A wire segment is drawn with half
# its width beyond each end, so its length is the long side less the short.
proc layer_lengths {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lengths [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set length [expr {double(max($dx, $dy) - min($dx, $dy)) / $dbu}]
    add_length lengths [[$shape getTechLayer] getName] $length
  }
  return $lengths
}

# ----------------------------------------------------------------------------
# Trace each bus
# ----------------------------------------------------------------------------

set instances {}
foreach inst [$block getInsts] {
  lappend instances [list [plain_name $inst] $inst]
}

set routing_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0} {
    lappend routing_layers [$layer getName]
  }
}

set output [list [list corner $corner $check] [list layers $routing_layers]]

foreach bus $buses {
  lassign $bus bus_name bus_from bus_through bus_to

  # Every name must find cells, so that a stale name cannot shrink a bus
  foreach pattern [concat $bus_from $bus_through $bus_to] {
    set found 0
    foreach entry $instances {
      if {[matches [lindex $entry 0] [list $pattern]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail "$bus_name: no cell matches $pattern."
    }
  }
  set sources {}
  foreach entry $instances {
    lassign $entry name inst
    if {[matches $name $bus_from]} {
      lappend sources $inst
    }
  }

  set memo         [dict create]
  set kept_nets    [dict create]
  set kept_cells   [dict create]
  set station_pins [dict create]
  set arrivals     {}
  foreach inst $sources {
    foreach out [output_nets $inst] {
      reach $out 0 0
    }
  }
  if {[llength $arrivals] == 0} {
    fail "$bus_name: no path from $bus_from reaches $bus_to."
  }

  # Bits are the signals that arrive, each with its repeater tree
  set bits [dict create]
  foreach arrival $arrivals {
    lassign $arrival iterm stations
    set root [root_driver [$iterm getNet]]
    if {![dict exists $bits $root] || [dict get $bits $root] < $stations} {
      dict set bits $root $stations
    }
  }
  set station_counts [lsort -integer -unique [dict values $bits]]

  # Length and layers of every kept net
  set net_lengths {}
  set by_layer [dict create]
  foreach id [dict keys $kept_nets] {
    set net [dict get $kept_nets $id]
    set lengths [layer_lengths $net]
    if {[dict size $lengths] == 0} {
      fail "$bus_name: net [plain_name $net] has no routed wire."
    }
    set total 0.0
    dict for {layer length} $lengths {
      set total [expr {$total + $length}]
      add_length by_layer $layer $length
    }
    lappend net_lengths $total
  }
  set wire 0.0
  foreach length $net_lengths {
    set wire [expr {$wire + $length}]
  }
  set mean    [expr {$wire / [llength $net_lengths]}]
  set longest [lindex [lsort -real $net_lengths] end]

  # Parasitics of every kept net are needed for its slack
  foreach id [dict keys $kept_nets] {
    set net [dict get $kept_nets $id]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        if {[dict exists $unannotated $driver]} {
          fail "$bus_name: net [plain_name $net] has no extracted parasitics."
        }
      }
    }
  }

  # The bus is timed where its data arrive, at the destination and at each
  # station. A pin's slack is that of the worst path through it.
  set timing_pins [dict create]
  foreach name [dict keys $station_pins] {
    dict set timing_pins $name 0
  }
  foreach arrival $arrivals {
    set iterm [lindex $arrival 0]
    dict set timing_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" \
      [expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK"}]
  }
  set worst ""
  set worst_pin ""
  foreach name [lsort [dict keys $timing_pins]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "$bus_name: timing has no pin $name."
    }
    set slack [get_property $pin $slack_property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
      set at_macro [dict get $timing_pins $name]
    }
  }
  if {$worst eq ""} {
    fail "$bus_name: no constrained path passes through the bus."
  }

  # The worst path's ends are logged, to compare with an endpoint report
  set path [lindex [find_timing_paths -through $worst_pin -path_delay $path_delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fail "$bus_name: no $check path through [get_full_name $worst_pin]."
  }
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint   [get_full_name [get_property $path endpoint]]

  # Hold repair names its cells hold after the clock tree and eco_hold on the
  # routed layout, and they are counted apart from the other repeaters.
  set repeaters 0
  set hold_cells 0
  dict for {name kind} $kept_cells {
    if {$kind ne "repeater"} {
      continue
    }
    if {[string match hold* $name] || [string match eco_hold* $name]} {
      incr hold_cells
    } else {
      incr repeaters
    }
  }

  set used {}
  foreach layer $routing_layers {
    if {[dict exists $by_layer $layer]} {
      lappend used $layer
    }
  }
  set layers [join $used ", "]
  if {[llength $used] > 2 && [lsearch -exact $routing_layers [lindex $used end]] \
        - [lsearch -exact $routing_layers [lindex $used 0]] == [llength $used] - 1} {
    set layers "[lindex $used 0] to [lindex $used end]"
  }

  set stations [lindex $station_counts 0]
  if {[llength $station_counts] > 1} {
    set stations "[lindex $station_counts 0] to [lindex $station_counts end]"
  }

  set shares {}
  foreach layer $routing_layers {
    set length [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0}]
    lappend shares [format %.0f [expr {100.0 * $length / $wire}]]
  }

  lappend output [list bus $bus_name [dict create \
    bits       [dict size $bits] \
    nets       [llength $net_lengths] \
    mean       [format %.0f $mean] \
    longest    [format %.0f $longest] \
    total      [format %.0f $wire] \
    layers     $layers \
    shares     $shares \
    stations   $stations \
    repeaters  $repeaters \
    hold_cells $hold_cells \
    from       $bus_from \
    through    $bus_through \
    to         $bus_to]]
  lappend output [list slack $bus_name [format %.3f $worst] $at_macro $startpoint $endpoint]
  puts [format "bus_plan: %-22s %s %7.3f ns from %s to %s" $bus_name $check $worst $startpoint $endpoint]
}

set table [open $::env(BUS_TABLE) w]
puts $table [join $output "\n"]
close $table
puts "bus_plan: [llength $buses] buses timed for $check at the $corner corner, written to $::env(BUS_TABLE)"
