# ----------------------------------------------------------------------------
# power_pins.tcl : clock network and register clock-pin power
# ----------------------------------------------------------------------------

# Inputs from the environment
#   POWER_RUN    sign-off run folder of the top
#   POWER_LIBS   typical Liberty of the standard cells and pads
#   POWER_TABLE  table written here
set run $::env(POWER_RUN)
set odb_file $run/layout/final.odb
set spef_file [lindex [glob -nocomplain $run/parasitics/typ_*.spef] 0]
set activity_file $run/activity/activity.tcl
set ports_file $run/power/ports.sdc
foreach file [list $odb_file $spef_file $activity_file $ports_file] {
    if {$file eq "" || ![file readable $file]} {
        puts "Error: missing input [expr {$file eq "" ? "$run/parasitics/typ_*.spef" : $file}]"
        exit 1
    }
}

# The macros' typical views are the ones the sign-off run chose.
set macro_libs [glob -nocomplain $run/power/macro*.lib]
if {[llength $macro_libs] == 0} {
    puts "Error: no macro Liberty in $run/power"
    exit 1
}

# ----------------------------------------------------------------------------
# Design, parasitics and workload activity
# ----------------------------------------------------------------------------

foreach lib [concat $::env(POWER_LIBS) $macro_libs] {
    read_liberty $lib
}
read_db $odb_file

set spef [open $spef_file]
set divider /
while {[gets $spef line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $spef
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file
# The activity file keeps its table in the namespace ::so.
namespace eval ::so {}
source $activity_file

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The trace starts at the pads of the clock ports, walks forward through
# buffers, inverters, delay cells, multiplexers and clock gates, and stops
# at register and macro pins. A clock port is one whose pad drives a net
# that the layout marks as a clock net, or a cell (a clock mux) that does.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
proc is_clock_gate {cell} {
    string match *lgcp* [get_property $cell ref_name]
}
proc db_type {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] getType
}

set marked_nets [dict create]
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
        dict set marked_nets [get_full_name $net] 1
    }
}

set queue {}
set clock_cells [dict create]
foreach port [get_ports -quiet * -filter "direction == input"] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [$pin instance]
        if {![string match PAD* [db_type $cell]]} continue
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set pad_net [$output net]
            if {$pad_net eq "NULL"} continue
            set is_root [dict exists $marked_nets [get_full_name $pad_net]]
            foreach load [get_pins -quiet -of_objects $pad_net -filter "direction == input"] {
                foreach next [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
                    if {[$next net] ne "NULL" && [dict exists $marked_nets [get_full_name [$next net]]]} {
                        set is_root 1
                    }
                }
            }
            if {$is_root} {
                lappend queue $pad_net
                dict set clock_cells [get_full_name $cell] [list pad $cell]
            }
        }
    }
}

set clock_nets [dict create]
set clock_pins [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set net_name [get_full_name $net]
    if {[dict exists $clock_nets $net_name]} continue
    dict set clock_nets $net_name 1

    set driver -
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver [get_full_name [$pin instance]]
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$pin instance]
        set cell_name [get_full_name $cell]
        set type [db_type $cell]
        if {$type eq "BLOCK"} {
            dict set clock_pins [get_full_name $pin] [list macro $cell $driver]
            continue
        }
        if {[dict exists $registers $cell_name] && ![is_clock_gate $cell]} {
            if {[get_property $pin is_clock]} {
                dict set clock_pins [get_full_name $pin] [list register $cell $driver]
            }
            continue
        }
        if {[dict exists $clock_cells $cell_name]} continue
        dict set clock_cells $cell_name [list [expr {[string match PAD* $type] ? "pad" : "cell"}] $cell]
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[$output net] ne "NULL"} { lappend queue [$output net] }
        }
    }
}

# A marked net that the trace missed has a root that is not a clock port.
set missed {}
foreach net_name [dict keys $marked_nets] {
    if {![dict exists $clock_nets $net_name]} { lappend missed $net_name }
}
puts "CLOCK NETS [dict size $clock_nets], CELLS [dict size $clock_cells], PINS [dict size $clock_pins]"
if {[llength $missed]} {
    puts "Error: [llength $missed] clock nets not reached from the clock ports, for example [lindex $missed 0]"
    exit 1
}

# ----------------------------------------------------------------------------
# Power with the clock nets alone toggling
# ----------------------------------------------------------------------------

# Density zero leaves the duty as the workload set it, so state-dependent
# internal power of the flops is taken in the same states. Every duty is
# read before the first is set, because each change starts the activity
# search again.
set quiet_pins {}
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net ne "NULL" && [dict exists $clock_nets [get_full_name $net]]} continue
    lappend quiet_pins $pin [lindex [get_property $pin activity] 1]
}
set quiet_ports {}
foreach port [get_ports -quiet * -filter "direction == input"] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net ne "" && [dict exists $clock_nets [get_full_name $net]]} continue
    lappend quiet_ports $port [lindex [get_property $port activity] 1]
}
foreach {pin duty} $quiet_pins {
    sta::set_power_pin_activity $pin 0 $duty
}
foreach {port duty} $quiet_ports {
    sta::set_power_input_port_activity $port 0 $duty
}
set zeroed [expr {[llength $quiet_pins] / 2}]
puts "ZEROED PINS $zeroed"

set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE) w]
puts $table "role\tinstance\tcell\ttype\tpin\tdriver\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set roles [dict create]
dict for {cell_name entry} $clock_cells {
    lassign $entry kind cell
    dict set roles $cell_name clock
    puts $table [join [list clock [string map {\\ {}} $cell_name] [get_property $cell ref_name] \
        [db_type $cell] - - {*}[sta::instance_power $cell $scene]] \t]
}
dict for {pin_name entry} $clock_pins {
    lassign $entry kind cell driver
    set cell_name [get_full_name $cell]
    dict set roles $cell_name $kind
    puts $table [join [list $kind [string map {\\ {}} $cell_name] [get_property $cell ref_name] \
        [db_type $cell] [lindex [split $pin_name /] end] [string map {\\ {}} $driver] \
        {*}[sta::instance_power $cell $scene]] \t]
}

# Cells off the clock network
foreach cell [sta::network_leaf_instances] {
    set cell_name [get_full_name $cell]
    if {[dict exists $roles $cell_name]} continue
    set role [expr {[dict exists $registers $cell_name] ? "register_unclocked" : "other"}]
    puts $table [join [list $role [string map {\\ {}} $cell_name] [get_property $cell ref_name] \
        [db_type $cell] - - - - - -] \t]
}
close $table
puts "POWER PINS DONE"
