# ----------------------------------------------------------------------------
# hold_census.tcl : hold misses without the hold cells, by class
# ----------------------------------------------------------------------------

# Inputs from the environment
#   CENSUS_DB    routed database
#   CENSUS_SDC   constraints of one mode
#   CENSUS_MODE  name of that mode
#   CENSUS_CORNER  fast or slow
#   CENSUS_SPEF  extracted parasitics of the corner
#   CENSUS_OUT   table written here (tab-separated)
foreach name {CENSUS_DB CENSUS_SDC CENSUS_MODE CENSUS_CORNER CENSUS_SPEF CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "hold_census: $name is not set."
    exit 1
  }
}

# One corner alone
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
switch $::env(CENSUS_CORNER) {
  slow { lassign {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.12} cells pads srams scale }
  fast { lassign {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88} cells pads srams scale }
  default {
    puts stderr "hold_census: unknown corner $::env(CENSUS_CORNER)."
    exit 1
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$srams.lib
}
read_db $::env(CENSUS_DB)
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
source $::env(PNR_TIMER_TCL)

# The platform's wire RC with the RC corner's capacitance
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command value]} {
    regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$value * $scale}]" line
  }
  if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
    eval $line
  }
}
close $rc_file

set label $::env(CENSUS_MODE)/$::env(CENSUS_CORNER)
set block [ord::get_db_block]
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^(hold|eco_hold)} [$inst getName]]} {
    lappend holds $inst
  }
}
if {[llength $holds] == 0} {
  puts stderr "hold_census: the database has no hold cells."
  exit 1
}

# Classes of a hold path
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  if {[regexp {^(dbus_|tbus_)} $start_name]} {
    return "bus pins"
  }
  if {[regexp {/(A_|B_)[A-Z_]+(\[\d+\])?$} $end_name] && [string match *u_mem* $end_name]} {
    return "SRAM pins"
  }
  if {[string match */SCD $end_name]} {
    return "scan shift"
  }
  global label
  if {[string match shift* $label] && ![get_property $start is_port]} {
    return "test capture"
  }
  if {$start_clock eq "clk_core" && $end_clock eq "clk_rd"} {
    return "trigger to readout"
  }
  if {[get_property $start is_port]} {
    return "other inputs"
  }
  return "other"
}

proc census {label} {
  set result [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    dict set result [get_full_name [get_property $path endpoint]] \
      [list [path_class $path] [format %.3f [get_property $path slack]]]
  }
  puts "$label: [dict size $result] hold misses"
  return $result
}

# A chain of hold cells serves a miss where the worst hold path through it,
# timed with the extraction, would miss without the chain's own delay.
read_spef $::env(CENSUS_SPEF)
set with [census "$label with hold cells"]
proc hold_cell {inst} {
  return [regexp {^(hold|eco_hold)} [$inst getName]]
}
proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return ""
}
set chain_need [dict create]
foreach inst $holds {
  set input [pin_of $inst in]
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set net_loads [llength [[$input getNet] getITerms]]
  if {$driver ne "" && [hold_cell $driver] && $net_loads == 2} {
    continue
  }
  set chain [list $inst]
  set last $inst
  while {1} {
    set net [[pin_of $last out] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [hold_cell [lindex $loads 0]]} {
      set last [lindex $loads 0]
      lappend chain $last
    } else {
      break
    }
  }
  set first_pin [get_pins [string map {\\ {}} [$inst getName]]/[[[pin_of $inst in] getMTerm] getName]]
  set last_pin [get_pins [string map {\\ {}} [$last getName]]/[[[pin_of $last out] getMTerm] getName]]
  set slack [get_property $last_pin slack_min]
  set late [get_property $last_pin arrival_min]
  set early [get_property $first_pin arrival_min]
  set class ""
  set timed 1
  foreach value [list $slack $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      set timed 0
    }
  }
  if {$timed && $slack - ($late - $early) < 0} {
    set path [lindex [find_timing_paths -path_delay min -through $last_pin] 0]
    set class [path_class $path]
  }
  foreach member $chain {
    dict set chain_need [$member getName] $class
  }
}

estimate_parasitics -placement

set names [lmap inst $holds {$inst getName}]
remove_buffers {*}$names
estimate_parasitics -placement
set without [census "$label without hold cells"]

set out [open $::env(CENSUS_OUT) w]
dict for {end entry} $with {
  puts $out [join [list left $label $end {*}$entry] \t]
}
dict for {end entry} $without {
  puts $out [join [list miss $label $end {*}$entry] \t]
}
dict for {name class} $chain_need {
  puts $out [join [list cell $label $name $class] \t]
}
close $out
puts "hold_census: [llength $holds] hold cells, [dict size $without] misses without them in $label"
