# ----------------------------------------------------------------------------
# views_context.tcl : port slacks of the chip timing model in context
# ----------------------------------------------------------------------------

# Inputs from the environment
#   VIEW_TECH_LEF     technology abstract
#   VIEW_LEF          chip abstract
#   VIEW_CELL_LIB     cell Liberty of the corner, for the board drivers
#   VIEW_LIB          chip timing model of the corner
#   VIEW_WRAPPER      netlist with one instance of the chip
#   VIEW_CONTEXT_SDC  mode constraints as they apply to the model
#   VIEW_SLACKS       worst slack of each port and side, written here
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_CELL_LIB)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design cm_chip_context

set ::clock_tree_built 1
read_sdc $::env(VIEW_CONTEXT_SDC)
source $::env(PNR_TIMER_TCL)

# Worst path of each port
set slacks [open $::env(VIEW_SLACKS) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side]
    }
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
      puts $slacks [join [list $side $name [get_property $end slack] $clock_name] \t]
    }
  }
}
close $slacks
puts "views_context: slacks written to $::env(VIEW_SLACKS)"
