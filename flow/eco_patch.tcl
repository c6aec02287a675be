# ----------------------------------------------------------------------------
# eco_patch.tcl : metal-only change on the routed base database
# ----------------------------------------------------------------------------

# Spare cells of the base are connected as the patch table gives them, and
# loads move to the drivers it names. No cell is added, removed, moved or
# resized: the touched nets lose their wires and are routed again, and
# nothing else.
read_db $::env(ECO_IN)
source $::env(ECO_TABLE)
set block [ord::get_db_block]

source $::env(ECO_ROUTE_LAYERS)

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Each pin leaves its old net, whose wire then touches a pin of another
set ::eco_touched {}

proc eco_move {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend ::eco_touched [$net getName]
}

proc eco_net {name create} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name] || !$create} {
      error "eco_patch: no net $name"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    puts "eco_patch: new net $name"
  }
  return $net
}

global_route -start_incremental

# Cells and their connections
set spares 0
set drivers 0
set moved 0
foreach row $eco_patch {
  lassign $row name inputs output loads fanouts
  set inst [eco_inst $name]
  $inst setDoNotTouch 0
  foreach {pin net_name} $inputs {
    eco_move [eco_iterm $inst $pin] [eco_net $net_name 1]
  }

  # The output joins its net, unless it drives it already
  lassign $output pin net_name
  set net [eco_net $net_name 1]
  set driver [eco_iterm $inst $pin]
  if {[$driver getNet] eq $net} {
    incr drivers
  } elseif {[$net getFirstOutput] ne "NULL"} {
    error "eco_patch: $net_name already has a driver"
  } else {
    eco_move $driver $net
    incr spares
  }

  # Loads by pin, then every load of another driver's net
  foreach {load_name load_pin} $loads {
    eco_move [eco_iterm [eco_inst $load_name] $load_pin] $net
    incr moved
  }
  foreach {source_name source_pin} $fanouts {
    set source_net [[eco_iterm [eco_inst $source_name] $source_pin] getNet]
    if {$source_net eq "NULL" || $source_net eq $net} {
      error "eco_patch: $source_name/$source_pin drives no other net"
    }
    set fanout {}
    foreach iterm [$source_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend fanout $iterm
      }
    }
    if {[llength $fanout] == 0 || [llength [$source_net getBTerms]] > 0} {
      error "eco_patch: [$source_net getName] has no load to move, or a port"
    }
    foreach iterm $fanout {
      puts "eco_patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$source_net getName] to $net_name"
      eco_move $iterm $net
      incr moved
    }
  }
}

# Wires of every touched net go, and the router draws them again
set rerouted 0
foreach name [lsort -unique $::eco_touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  puts "eco_patch: reroute $name ([llength [$net getITerms]] pins)"
}
puts "eco_patch: $spares outputs connected, $drivers drivers kept, $moved loads moved, $rerouted nets to route"

global_route -end_incremental

set threads $::env(ECO_THREADS)
set_thread_count $threads
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

check_antennas -report_file $::env(ECO_REPORTS)/eco_antenna.rpt

write_db $::env(ECO_OUT)
