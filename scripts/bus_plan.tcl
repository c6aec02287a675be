# ----------------------------------------------------------------------------
# bus_plan.tcl : long buses of the routed chip, as a table
# ----------------------------------------------------------------------------

# Inputs from the environment
#   BUS_DB       routed database
#   BUS_SPEF     its extracted parasitics
#   BUS_SDC      functional constraints
#   BUS_COMMAND  command named in the first line of the output
#   BUS_PLAN     document written here
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc fail {text} {
  puts stderr "bus_plan: $text"
  exit 1
}

foreach name {BUS_DB BUS_SPEF BUS_SDC BUS_COMMAND BUS_PLAN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set."
  }
}
foreach name {BUS_DB BUS_SPEF BUS_SDC} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read."
  }
}

# ----------------------------------------------------------------------------
# Slow corner, routed database and its parasitics
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}

read_db $::env(BUS_DB)
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
source $platform/setRC.tcl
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
  global memo kept_nets kept_cells kept_pins arrivals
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
      dict set kept_pins "$name/$pin_name" 1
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

set rows {}
set share_rows {}
set end_rows {}
set routing_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0} {
    lappend routing_layers [$layer getName]
  }
}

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

  set memo       [dict create]
  set kept_nets  [dict create]
  set kept_cells [dict create]
  set kept_pins  [dict create]
  set arrivals   {}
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

  # Worst setup slack of the paths through the kept pins
  set worst ""
  foreach name [dict keys $kept_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "$bus_name: timing has no pin $name."
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "$bus_name: no constrained path passes through the bus."
  }

  set repeaters 0
  set for_hold 0
  dict for {name kind} $kept_cells {
    if {$kind eq "repeater"} {
      incr repeaters
      set master [[[$block findInst $name] getMaster] getName]
      if {[string match hold* $name] || [string match sg13g2_dlygate* $master]} {
        incr for_hold
      }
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

  set bit_count [dict size $bits]
  lappend rows [list $bus_name $bit_count [llength $net_lengths] [format %.0f $mean] \
    [format %.0f $longest] [format %.0f [expr {$wire / $bit_count}]] $layers $stations \
    $repeaters $for_hold [format %.3f $worst]]
  set shares [list $bus_name [format %.0f $wire]]
  foreach layer $routing_layers {
    if {[dict exists $by_layer $layer]} {
      lappend shares [format %.0f [expr {100.0 * [dict get $by_layer $layer] / $wire}]]
    } else {
      lappend shares 0
    }
  }
  lappend share_rows $shares

  # One name a line, the bus named on the first
  set lines [expr {max([llength $bus_from], [llength $bus_through], [llength $bus_to])}]
  for {set line 0} {$line < $lines} {incr line} {
    set row [list [expr {$line == 0 ? $bus_name : ""}]]
    foreach patterns [list $bus_from $bus_through $bus_to] {
      set pattern [lindex $patterns $line]
      lappend row [expr {$pattern eq "" ? "" : "``$pattern``"}]
    }
    lappend end_rows $row
  }
}

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

proc table {title header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list ".. table:: $title" "" "   $rule"]
  foreach row [concat [list $header] [list rule] $rows] {
    if {$row eq "rule"} {
      lappend lines "   $rule"
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright "   [join $cells {  }]"]
  }
  lappend lines "   $rule" ""
  return [join $lines "\n"]
}

proc checkout_path {path} {
  set here [pwd]/
  if {[string first $here $path] == 0} {
    return [string range $path [string length $here] end]
  }
  return $path
}

# The header names no path or date, so that a rebuild of the same layout
# gives the same file.
set text [list \
  ".. Generated by '$::env(BUS_COMMAND)' (scripts/bus_plan.tcl) from the routed database. Do not edit." \
  ".. ----------------------------------------------------------------------------" \
  ".. bus_plan.rst : long buses of the routed chip" \
  ".. ----------------------------------------------------------------------------" \
  "" \
  "====================" \
  "Bushbuck-CM bus plan" \
  "====================" \
  "" \
  "The long buses of \"Bushbuck-CM design plan\", section 11.4, are measured here on the" \
  "routed layout. Lengths and layers are those of the routed wires, and slack is timed" \
  "with the layout's extracted parasitics at the slow corner (1.08 V, 125 C), in the" \
  "functional mode with propagated clocks." \
  "" \
  "1. Buses" \
  "========" \
  "" \
  "Each bus is listed below with its routed nets, the registers and repeaters on them" \
  "and the worst setup slack of the paths through it. Lengths are in um." \
  "" \
  [table "Long buses" \
    {Bus Bits Nets "Mean net" "Longest net" "Wire per bit" Layers Stations Repeaters "For hold" "Slack (ns)"} \
    $rows] \
  "2. Wire by layer" \
  "================" \
  "" \
  "The share of each bus's wire on each routing layer is given below in percent." \
  "" \
  [table "Wire by layer" [concat {Bus "Wire (um)"} $routing_layers] $share_rows] \
  "3. Ends of the buses" \
  "====================" \
  "" \
  "A bus starts at the outputs of the cells under From and ends at data inputs of the" \
  "cells under To, and may pass the logic under Through. The cells are found in the" \
  "routed netlist by the names below, which leave out bit indices and the suffix that" \
  "synthesis gives a register." \
  "" \
  [table "Ends of the buses" {Bus From Through To} $end_rows] \
  "4. Counting" \
  "===========" \
  "" \
  "The nets of a bus are those on a path from its start to its end. Such a path may pass" \
  "buffers, inverters and delay cells, registers other than those it starts from, and" \
  "ahead of the first such register the logic under Through, such as the register's load" \
  "enable. Scan, clock and reset pins end no path. Each signal that arrives at the end is" \
  "one bit, with the repeaters that drive it, so the derandomizer's bits are the read" \
  "latch outputs that reach the formatter." \
  "" \
  "A net's length is its whole routed wire, branches to other loads included. The mean" \
  "and the longest net are taken over the bus's nets, and the wire per bit is the bus's" \
  "total wire over its bits. Stations are the registers that a bit passes on its way, so" \
  "a load enable and its register count once. Repeaters are the buffers, inverters and" \
  "delay cells on the nets, and those that hold repair inserted (delay cells and cells" \
  "named hold) are also counted alone. The slack is the least setup slack at the pins" \
  "that the bus drives." \
]

set plan $::env(BUS_PLAN)
set file [open $plan.new w]
puts $file [join $text "\n"]
close $file
file rename -force $plan.new $plan

puts "Bus plan written to [checkout_path $plan]"
puts [join [lmap row $rows {format "%-22s %4s bits  mean %5s um  longest %5s um  stations %-6s  repeaters %4s  slack %s ns" \
  {*}[lrange $row 0 1] {*}[lrange $row 3 4] [lindex $row 7] [lindex $row 8] [lindex $row 10]}] "\n"]
