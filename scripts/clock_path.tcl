# ----------------------------------------------------------------------------
# clock_path.tcl : arrivals along the readout and core clock roots
# ----------------------------------------------------------------------------

# A diagnostic of a routed layout at the slow corner, outside make and CI:
# the arrival and slew at each cell ahead of the two trees (the divider's
# clock buffer, the divider, the readout multiplexer, the core delay cells),
# the readout tree's first cell, and the mean arrival of each clock's
# registers behind a clock gate and running free.
#
# Inputs from the environment
#   CLOCK_DB    routed database
#   CLOCK_SPEF  its slow-corner extraction (make flow-timing writes it)
#   CLOCK_SDC   constraints of the functional mode
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach lib {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C} {
  read_liberty $platform/lib/$lib.lib
}
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PNR_TIMER_TCL)
source $platform/setRC.tcl
read_spef $::env(CLOCK_SPEF)

set pins [get_pins -quiet -hierarchical {*div_q*/CLK *div_q*/Q *u_mux_rd*/X clkbuf_readout_root*/X
  divider_clock_delay*/X core_delay*/X}]
if {[llength $pins] == 0} {
  utl::error FLW 61 "None of the clock root cells is in the database."
}
foreach pin $pins {
  puts [format "%-44s %-22s %7.3f ns, slew %.3f ns" [get_full_name $pin] \
    [get_property [get_cells -of_objects $pin] ref_name] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# The readout tree's first cell is the multiplexer's only load.
set block [ord::get_db_block]
set mux [$block findInst [string map {/ \\/} u_core/u_clkrst/u_mux_rd/u_cell]]
if {$mux eq "NULL" || $mux eq ""} {
  utl::error FLW 62 "The readout multiplexer is not in the database."
}
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    puts [format "readout tree first cell %s (%s)" [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
  }
}

# A register is gated when a clock gate stands within four cells ahead of it.
foreach clock {clk_core clk_rd} {
  set count [dict create gated 0 free 0]
  set sum [dict create gated 0.0 free 0.0]
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells -edge_triggered] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      continue
    }
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {[lsearch $clocks $clock] < 0} {
      continue
    }
    set kind free
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {$driver eq ""} {
        break
      }
      set driver_cell [get_cells -of_objects $driver]
      if {[string match sg13g2_slgcp* [get_property $driver_cell ref_name]]} {
        set kind gated
        break
      }
      set net [get_nets -of_objects [lindex [get_pins -of_objects $driver_cell -filter "direction==input"] 0]]
    }
    dict incr count $kind
    dict set sum $kind [expr {[dict get $sum $kind] + [get_property $pin arrival_max_rise]}]
  }
  foreach kind {gated free} {
    puts [format "%-9s %-6s %5d registers, mean %.3f ns" $clock $kind [dict get $count $kind] \
      [expr {[dict get $sum $kind] / max(1, [dict get $count $kind])}]]
  }
}
