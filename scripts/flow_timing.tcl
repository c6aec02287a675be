# ----------------------------------------------------------------------------
# flow_timing.tcl : endpoint slacks of the routed chip, one corner
# ----------------------------------------------------------------------------

# Inputs from the environment
#   TIMING_DB      routed database
#   TIMING_SPEF    its extracted parasitics
#   TIMING_SDC     constraints of one mode
#   TIMING_CORNER  slow, typ or fast
#   TIMING_OUT     endpoint table written here (tab-separated)
foreach name {TIMING_DB TIMING_SPEF TIMING_SDC TIMING_CORNER TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "flow_timing: $name is not set."
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_lib   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $::env(TIMING_CORNER) {
  slow { lassign {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} cells pads srams }
  typ  { lassign {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} cells pads srams }
  fast { lassign {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} cells pads srams }
  default {
    puts stderr "flow_timing: unknown corner $::env(TIMING_CORNER)."
    exit 1
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $io_lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$srams.lib
}

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PNR_TIMER_TCL)
read_spef $::env(TIMING_SPEF)

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# Every constrained endpoint's worst path, late and early
set out [open $::env(TIMING_OUT) w]
set count 0
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    puts $out [join [list $delay [format %.4f $slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]] \t]
    incr count
  }
}
close $out
if {$count == 0} {
  puts stderr "flow_timing: no constrained endpoint was found."
  exit 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "flow_timing: $count endpoint slacks written to $::env(TIMING_OUT)"
