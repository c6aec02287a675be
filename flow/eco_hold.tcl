# ----------------------------------------------------------------------------
# eco_hold.tcl : hold repair on the routed layout, one corner and mode
# ----------------------------------------------------------------------------

# Timed with the layout's own extraction at the corner, as sign-off times
# it. New hold cells are placed in free sites, and only the nets whose pins
# changed or whose cells moved are routed again.
foreach name {ECO_IN ECO_OUT ECO_SPEF ECO_SDC ECO_CORNER ECO_MARGIN
              PLATFORM_DIR SRAM_LIB_DIR SRAM_MACROS DONT_USE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_hold: $name is not set."
    exit 1
  }
}

switch $::env(ECO_CORNER) {
  slow { lassign {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} cells pads srams }
  typ  { lassign {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} cells pads srams }
  fast { lassign {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} cells pads srams }
  default {
    puts stderr "eco_hold: unknown corner $::env(ECO_CORNER)."
    exit 1
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_io_$pads.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $::env(SRAM_LIB_DIR)/${macro}_$srams.lib
}

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PNR_TIMER_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min -digits 3

# Pins of every net and place of every cell before the repair
set block [ord::get_db_block]
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
array set place_before {}
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [$inst getLocation]
}

# Each endpoint that misses gets delay cells ahead of its own pin, so that
# no other path through the net is slowed. The cell is the smallest whose
# delay covers the miss, and a second follows where one is not enough.
global_route -start_incremental
set margin $::env(ECO_MARGIN)
set inserted 0
set left {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    lappend left $name
    continue
  }
  for {set count 0} {$count < 4} {incr count} {
    set worst [lindex [find_timing_paths -path_delay min -to $pin] 0]
    set slack [get_property $worst slack]
    if {$slack >= $margin} {
      break
    }
    set need [expr {$margin - $slack}]
    set cell sg13g2_dlygate4sd3_1
    foreach candidate {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
      if {$::env(ECO_CORNER) eq "fast"} {
        set delays {sg13g2_buf_1 0.07 sg13g2_dlygate4sd1_1 0.17 sg13g2_dlygate4sd2_1 0.21}
      } else {
        set delays {sg13g2_buf_1 0.15 sg13g2_dlygate4sd1_1 0.38 sg13g2_dlygate4sd2_1 0.46}
      }
      if {[dict get $delays $candidate] >= $need} {
        set cell $candidate
        break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold_net
    incr inserted
  }
  if {$count == 4} {
    lappend left $name
  }
}
puts "eco_hold: $inserted delay cells inserted, [llength $left] endpoints left: $left"
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)] || $place_before($name) ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_hold: [llength $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0
write_db $::env(ECO_OUT)
