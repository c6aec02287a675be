# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew of each clock domain
# ----------------------------------------------------------------------------

# Inputs from the environment
#   CLOCK_DB      database of the tree or a later stage
#   CLOCK_SDC     constraints of the mode
#   CLOCK_CORNER  slow or fast
#   CLOCK_SPEF    extracted parasitics (optional; placement estimate without)
#   CLOCK_REPORT  table written here
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner   $::env(CLOCK_CORNER)

# One corner a session, as sign-off times it
switch $corner {
  slow {
    set cell_libs [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C]
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_libs [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C]
    set sram_view fast_1p32V_m55C
  }
  default {
    utl::error FLW 51 "Unknown corner $corner."
  }
}
foreach lib $cell_libs {
  read_liberty $platform/lib/$lib.lib
}
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_view.lib
}

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PNR_TIMER_TCL)
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [list 0 - - - -]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

proc clock_pins_of {cells clock} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock==1"] {
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {[lsearch $clocks $clock] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

set lines {}
lappend lines [format "%-10s %-26s %6s %8s %8s %8s %8s" \
  Clock Sinks Count "Min ns" "Mean ns" "Max ns" "Skew ns"]

set mean_of [dict create]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set pins [clock_pins_of [all_registers -clock $clock -cells -edge_triggered] $clock]
  if {[llength $pins] == 0} {
    continue
  }
  set flops {}
  set macros {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      lappend macros [arrival $pin]
    } else {
      lappend flops [arrival $pin]
    }
  }
  foreach {label values} [list registers $flops SRAMs $macros] {
    if {[llength $values] == 0} {
      continue
    }
    set row [spread $values]
    if {$label eq "registers"} {
      dict set mean_of $clock [lindex $row 2]
    }
    lappend lines [format "%-10s %-26s %6d %8.3f %8.3f %8.3f %8.3f" $clock $label {*}$row]
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers right behind the inputs and ahead of the outputs of each
# interface, against the mean of their clock. The search follows the pad's
# net through buffers and one gate.
set block [ord::get_db_block]

proc port_registers {block pad direction} {
  set pin [expr {$direction eq "input" ? "p2c" : "c2p"}]
  set pad_inst [$block findInst $pad]
  set pending [list [list [[$pad_inst findITerm $pin] getNet] 0]]
  set found {}
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gates
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $pad_inst} {
        continue
      }
      set toward [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$toward} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend found [$inst getName]
        continue
      }
      # Buffers, inverters and hold delays are passed freely, and one gate
      # with more inputs (a scan or load-enable mux).
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        }
      }
      set cost [expr {$gates + ($inputs > 1 ? 1 : 0)}]
      if {$cost > 1} {
        continue
      }
      foreach onward [$inst getITerms] {
        set further [expr {$direction eq "input" ? [$onward isOutputSignal] : [$onward isInputSignal]}]
        if {$further} {
          lappend pending [list [$onward getNet] $cost]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set interfaces {
  dbus_clk  input   dbus_
  tbus_clk  input   tbus_
  clk_rd    output  cand_d
  clk_rd    output  ro_
}
foreach {clock direction prefix} $interfaces {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_pad_$prefix* $name] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      foreach register [port_registers $block $name $direction] {
        lappend cells [get_cells $register]
      }
    }
  }
  set values {}
  foreach pin [clock_pins_of $cells $clock] {
    lappend values [arrival $pin]
  }
  set row [spread $values]
  lappend lines [format "%-10s %-26s %6d %8s %8s %8s %8s" $clock "port registers $prefix*" \
    [lindex $row 0] {*}[lmap value [lrange $row 1 end] {
      expr {$value eq "-" ? "-" : [format %.3f $value]}
    }]]
  if {[llength $values] > 0 && [dict exists $mean_of $clock]} {
    set apart [expr {max(abs([lindex $row 1] - [dict get $mean_of $clock]), \
      abs([lindex $row 3] - [dict get $mean_of $clock]))}]
    lappend lines [format "%-10s %-26s %6s %8s %8s %8.3f" "" "  farthest from clock mean" "" "" "" $apart]
  }
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# clk_out at the pad input, against the registers that it times
set pad_input [get_pins u_pad_clk_out/c2p]
set forward [arrival $pad_input]
set candidates {}
set cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach register [port_registers $block u_pad_cand_d_$bit output] {
    lappend cells [get_cells $register]
  }
}
foreach pin [clock_pins_of $cells clk_rd] {
  lappend candidates [arrival $pin]
}
set row [spread $candidates]
lappend lines [format "%-10s %-26s %6s %8s %8.3f" clk_out "at the clk_out pad input" 1 "" $forward]
if {[lindex $row 0] > 0} {
  lappend lines [format "%-10s %-26s %6s %8s %8.3f" "" "  pad less candidate mean" "" "" \
    [expr {$forward - [lindex $row 2]}]]
}

# ----------------------------------------------------------------------------
# Earliest and latest core sinks
# ----------------------------------------------------------------------------

# Each register clock pin is traced back to the clock pad through the tree.
# The path names the gate that the pin sits behind, if any, and counts the
# cells on the way.
proc trace_clock {block iterm} {
  set gate "-"
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL" && $depth < 40} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    incr depth
    if {$gate eq "-" && [string match sg13g2_slgcp* $master]} {
      set gate [string map {\\ ""} [$inst getName]]
    }
    if {[string match sg13g2_IOPad* $master]} {
      break
    }
    set input "NULL"
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getSigType] ne "POWER" && [[$other getMTerm] getSigType] ne "GROUND"} {
        set name [[$other getMTerm] getName]
        if {$name in {A CLK A0 I}} {
          set input $other
          break
        }
        if {$input eq "NULL"} {
          set input $other
        }
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $gate $depth]
}

proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] "/"]
  if {[llength $parts] >= 3 && [lindex $parts 0] eq "u_core"} {
    return [lindex $parts 1]
  }
  return [lindex $parts 0]
}

set sinks {}
foreach pin [clock_pins_of [all_registers -clock clk_core -cells -edge_triggered] clk_core] {
  set cell [get_cells -of_objects $pin]
  set name [get_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [trace_clock $block $iterm] gate depth
  lassign [$inst getLocation] x y
  set units [$block getDbUnitsPerMicron]
  lappend sinks [list [arrival $pin] [string map {\\ ""} $name] [unit_of $name] $gate $depth \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
set sinks [lsort -real -index 0 $sinks]

lappend lines ""
lappend lines [format "%-9s %-9s %6s %8s %8s %8s %8s" "clk_core" "Group" Count "Min ns" "Mean ns" "Max ns" "Skew ns"]
foreach {label test} {gated {[lindex $sink 3] ne "-"} free {[lindex $sink 3] eq "-"}} {
  set values {}
  foreach sink $sinks {
    if $test {
      lappend values [lindex $sink 0]
    }
  }
  lappend lines [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f" "" $label {*}[spread $values]]
}
set by_unit [dict create]
foreach sink $sinks {
  dict lappend by_unit [lindex $sink 2] [lindex $sink 0]
}
foreach unit [lsort [dict keys $by_unit]] {
  lappend lines [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f" "" $unit {*}[spread [dict get $by_unit $unit]]]
}

set shown 12
lappend lines ""
lappend lines [format "%-8s %-44s %-34s %5s %8s %8s" "Arrival" "Earliest clk_core sinks" "Behind gate" Cells "X um" "Y um"]
foreach sink [lrange $sinks 0 [expr {$shown - 1}]] {
  lassign $sink value name unit gate depth x y
  lappend lines [format "%8.3f %-44s %-34s %5d %8.1f %8.1f" $value $name $gate $depth $x $y]
}
lappend lines [format "%-8s %-44s %-34s %5s %8s %8s" "Arrival" "Latest clk_core sinks" "Behind gate" Cells "X um" "Y um"]
foreach sink [lrange $sinks end-[expr {$shown - 1}] end] {
  lassign $sink value name unit gate depth x y
  lappend lines [format "%8.3f %-44s %-34s %5d %8.1f %8.1f" $value $name $gate $depth $x $y]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# CLOCK_CORE_MEAN_MAX caps the core registers' mean arrival, and
# CLOCK_READOUT_GAP_MAX the distance of the readout registers' mean from it,
# at this corner. An empty value sets no limit. The report is written in
# full, and a limit that is not met, or a mean that is missing, fails the
# session after it.
set failures {}
set limits {}
foreach {name label} {CLOCK_CORE_MEAN_MAX "clk_core registers' mean" CLOCK_READOUT_GAP_MAX "clk_rd less clk_core mean"} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set limits $name [list $label $::env($name)]
  }
}
if {[dict size $limits] > 0} {
  lappend lines ""
  lappend lines [format "%-28s %8s %8s  %s" "Limit" "ns" "At most" "Result"]
  foreach name {clk_core clk_rd} {
    if {![dict exists $mean_of $name]} {
      lappend failures "no mean arrival of $name registers"
    }
  }
  if {[llength $failures] == 0} {
    set core_mean [dict get $mean_of clk_core]
    set gap [expr {[dict get $mean_of clk_rd] - $core_mean}]
    dict for {name item} $limits {
      lassign $item label limit
      set value [expr {$name eq "CLOCK_CORE_MEAN_MAX" ? $core_mean : abs($gap)}]
      set shown [format [expr {$name eq "CLOCK_CORE_MEAN_MAX" ? "%.3f" : "%+.3f"}] \
        [expr {$name eq "CLOCK_CORE_MEAN_MAX" ? $core_mean : $gap}]]
      set met [expr {round($value * 1000) <= round($limit * 1000)}]
      lappend lines [format "%-28s %8s %8.3f  %s" $label $shown $limit [expr {$met ? "met" : "NOT MET"}]]
      if {!$met} {
        lappend failures [format "%s %s ns is beyond %.3f ns" $label $shown $limit]
      }
    }
  }
}

set text [join $lines "\n"]
puts "Clock arrivals at the $corner corner, latest rising edge\n$text"
if {[info exists ::env(CLOCK_REPORT)]} {
  set file [open $::env(CLOCK_REPORT) w]
  puts $file "Clock arrivals at the $corner corner ($::env(CLOCK_DB))\n$text"
  close $file
}
foreach failure $failures {
  puts "clock report: $failure at the $corner corner"
}
if {[llength $failures] > 0} {
  exit 1
}
