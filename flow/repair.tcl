# ----------------------------------------------------------------------------
# repair.tcl : setup or hold repair at one corner in one mode
# ----------------------------------------------------------------------------

# Hold is repaired with the fast corner alone and setup with the slow corner
# alone, each against one mode's sign-off constraints. With both corners in
# one session a divided clock takes the slow latency up to its divider at the
# fast corner too, and repair then buffers misses that sign-off never sees.
foreach name {REPAIR_IN REPAIR_OUT REPAIR_SDC REPAIR_CORNER REPAIR_KIND REPAIR_MARGIN REPAIR_CAP_SCALE
              REPAIR_PARASITICS PLATFORM_DIR SRAM_LIB_DIR SRAM_MACROS DONT_USE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "repair: $name is not set."
    exit 1
  }
}

# Libraries of the corner
switch $::env(REPAIR_CORNER) {
  slow {
    set cells slow_1p08V_125C
    set pads  slow_1p08V_3p0V_125C
    set srams slow_1p08V_125C
  }
  fast {
    set cells fast_1p32V_m40C
    set pads  fast_1p32V_3p6V_m40C
    set srams fast_1p32V_m55C
  }
  default {
    puts stderr "repair: unknown corner $::env(REPAIR_CORNER)."
    exit 1
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_io_$pads.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $::env(SRAM_LIB_DIR)/${macro}_$srams.lib
}

read_db $::env(REPAIR_IN)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
source $::env(PNR_TIMER_TCL)
# The platform's wire RC, with capacitance scaled to the corner's RC corner
# as sign-off scales its extraction (max at slow, min at fast)
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command value]} {
    set scaled [expr {$value * $::env(REPAIR_CAP_SCALE)}]
    regsub -- {-capacitance\s+\S+} $line "-capacitance $scaled" line
  }
  if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
    eval $line
  }
}
close $rc_file
set_dont_use $::env(DONT_USE_CELLS)

switch $::env(REPAIR_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  default {
    read_spef $::env(REPAIR_PARASITICS)
  }
}

# Repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
switch $::env(REPAIR_KIND) {
  hold {
    repair_timing -hold -hold_margin $::env(REPAIR_MARGIN) -verbose
  }
  setup {
    # The reset trees keep the buffers that placement gave them. Repair after
    # the tree would cut their long wires into chains of buffers against
    # noise from the clock nets beside them, and lose the recovery checks.
    set reset_nets {}
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
      set iterm [$inst findITerm RESET_B]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $reset_nets [$net getName]]} {
        continue
      }
      dict set reset_nets [$net getName] $net
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend pending [$input getNet]
            }
          }
        }
      }
    }
    dict for {name net} $reset_nets {
      $net setDoNotTouch 1
    }
    puts "repair: [dict size $reset_nets] reset nets held through repair_design"
    repair_design -verbose
    dict for {name net} $reset_nets {
      $net setDoNotTouch 0
    }
    repair_timing -setup -setup_margin $::env(REPAIR_MARGIN) -repair_tns 100 -few_cells -verbose
  }
  default {
    puts stderr "repair: unknown kind $::env(REPAIR_KIND)."
    exit 1
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $::env(REPAIR_OUT)
