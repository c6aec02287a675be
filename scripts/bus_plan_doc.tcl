# ----------------------------------------------------------------------------
# bus_plan_doc.tcl : bus plan document from the two corner sessions
# ----------------------------------------------------------------------------

# Inputs from the environment
#   BUS_SETUP        bus figures of the slow corner session
#   BUS_HOLD         bus figures of the fast corner session
#   BUS_DESIGN_PLAN  design plan, whose section 11.4 holds the estimates
#   BUS_COMMAND      command named in the first line of the output
#   BUS_PLAN         document written here
proc fail {text} {
  puts stderr "bus_plan_doc: $text"
  exit 1
}

foreach name {BUS_SETUP BUS_HOLD BUS_DESIGN_PLAN BUS_COMMAND BUS_PLAN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set."
  }
}
foreach name {BUS_SETUP BUS_HOLD BUS_DESIGN_PLAN} {
  if {![file readable $::env($name)] || ![file isfile $::env($name)]} {
    fail "$name $::env($name) cannot be read."
  }
}

# ----------------------------------------------------------------------------
# Figures of each session
# ----------------------------------------------------------------------------

# Returns a dict: corner, check, layers, the bus names in order, and by bus
# its figures and its slack line.
proc read_session {path corner check} {
  set result [dict create names {}]
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[catch {llength $line}] || [llength $line] == 0} {
      fail "$path line $number cannot be read: $line"
    }
    switch [lindex $line 0] {
      corner {
        dict set result corner [lrange $line 1 end]
      }
      layers {
        dict set result layers [lindex $line 1]
      }
      bus {
        lassign $line kind name figures
        dict lappend result names $name
        dict set result figures $name $figures
      }
      slack {
        lassign $line kind name slack at_macro startpoint endpoint
        if {![string is double -strict $slack]} {
          fail "$path line $number has no slack: $line"
        }
        dict set result slack $name [list $slack $at_macro]
      }
      default {
        fail "$path line $number is not a bus figure: $line"
      }
    }
  }
  close $file
  if {![dict exists $result corner] || [dict get $result corner] ne [list $corner $check]} {
    fail "$path was not timed for $check at the $corner corner."
  }
  if {![dict exists $result layers] || [llength [dict get $result names]] == 0} {
    fail "$path holds no buses."
  }
  foreach name [dict get $result names] {
    if {![dict exists $result slack $name]} {
      fail "$path has no slack for $name."
    }
  }
  return $result
}

set setup [read_session $::env(BUS_SETUP) slow setup]
set hold  [read_session $::env(BUS_HOLD) fast hold]

# Both sessions read one database, so they must trace the same buses
if {[dict get $setup layers] ne [dict get $hold layers]} {
  fail "the two sessions list different routing layers."
}
if {[dict get $setup names] ne [dict get $hold names]} {
  fail "the two sessions traced different buses."
}
foreach name [dict get $setup names] {
  if {[dict get $setup figures $name] ne [dict get $hold figures $name]} {
    fail "$name: the two sessions traced it differently."
  }
}

# ----------------------------------------------------------------------------
# Estimates of the design plan
# ----------------------------------------------------------------------------

# Plan row of each bus, and which of the row's lengths (given by slice in
# the order D, T, C) is the bus's. A row with one length gives it to all.
set plan_rows [dict create \
  "Doublet pins"         {"Doublet pins" 0} \
  "Triplet pins"         {"Triplet pins" 0} \
  "Doublet read (s0)"    {"Read registers (s0)" 0} \
  "Triplet read (s0)"    {"Read registers (s0)" 1} \
  "Candidates"           {"Candidates" 0} \
  "Write word D"         {"Slice write words" 0} \
  "Write word T"         {"Slice write words" 1} \
  "Write word C"         {"Slice write words" 2} \
  "Derandomizer bytes D" {"Derandomizer bytes" 0} \
  "Derandomizer bytes T" {"Derandomizer bytes" 1} \
  "Derandomizer bytes C" {"Derandomizer bytes" 2} \
  "Configuration"        {"Configuration" 0} \
]

# Table of section 11.4, by row name: its length and stations
set file [open $::env(BUS_DESIGN_PLAN)]
set lines [split [read $file] "\n"]
close $file
set heading [lsearch -exact $lines "11.4 Long buses"]
if {$heading < 0} {
  fail "$::env(BUS_DESIGN_PLAN) has no section 11.4 Long buses."
}
set rules {}
for {set index $heading} {$index < [llength $lines] && [llength $rules] < 3} {incr index} {
  set line [lindex $lines $index]
  if {$index > $heading + 1 && [regexp {^[0-9]+\.[0-9.]* } $line]} {
    break
  }
  if {[regexp {^\s*=+(\s+=+)+\s*$} $line]} {
    lappend rules $index
  }
}
if {[llength $rules] < 3} {
  fail "section 11.4 of $::env(BUS_DESIGN_PLAN) has no table of long buses."
}

# Columns are the spans of the rule's runs of '='
set columns {}
set rule [lindex $lines [lindex $rules 0]]
foreach span [regexp -all -inline -indices {=+} $rule] {
  lappend columns $span
}
proc cells {line columns} {
  set cells {}
  set count [llength $columns]
  for {set column 0} {$column < $count} {incr column} {
    set first [lindex $columns $column 0]
    set last [expr {$column == $count - 1 ? [string length $line] : [lindex $columns [expr {$column + 1}] 0] - 1}]
    lappend cells [string trim [string range $line $first $last]]
  }
  return $cells
}
set header [cells [lindex $lines [expr {[lindex $rules 0] + 1}]] $columns]
foreach {key title} {bus Bus length "Length (mm)" stations Stations} {
  set at($key) [lsearch -exact $header $title]
  if {$at($key) < 0} {
    fail "the long-bus table of section 11.4 has no column $title."
  }
}
set estimates [dict create]
for {set index [expr {[lindex $rules 1] + 1}]} {$index < [lindex $rules 2]} {incr index} {
  set line [lindex $lines $index]
  if {[string trim $line] eq ""} {
    continue
  }
  set row [cells $line $columns]
  if {[lindex $row $at(bus)] eq ""} {
    fail "section 11.4 continues a row of its long-bus table, which this script does not read: $line"
  }
  dict set estimates [lindex $row $at(bus)] [list [lindex $row $at(length)] [lindex $row $at(stations)]]
}

# "up to 2.0" mm becomes "up to 2000" um, "one (s8)" becomes "1 (s8)"
proc plan_length {text item} {
  set items [split $text ","]
  if {[llength $items] == 1} {
    set item 0
  }
  set value [string trim [lindex $items $item]]
  if {![regexp {^((?:[a-z]+ )*)([0-9]+(?:\.[0-9]+)?)$} $value -> words millimetres]} {
    fail "the plan length '$text' cannot be read."
  }
  return "$words[format %.0f [expr {1000.0 * $millimetres}]]"
}
proc plan_stations {text} {
  set numbers {none 0 one 1 two 2 three 3}
  if {![regexp {^([a-z]+)(.*)$} $text -> word rest] || ![dict exists $numbers $word]} {
    fail "the plan stations '$text' cannot be read."
  }
  return "[dict get $numbers $word]$rest"
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set rows {}
set share_rows {}
set end_rows {}
set estimated {}
foreach name [dict get $setup names] {
  if {![dict exists $plan_rows $name]} {
    fail "$name has no row of the plan assigned."
  }
  lassign [dict get $plan_rows $name] plan_row item
  if {![dict exists $estimates $plan_row]} {
    fail "$name: section 11.4 has no row $plan_row."
  }
  lassign [dict get $estimates $plan_row] length stations
  set figures [dict get $setup figures $name]
  lassign [dict get $setup slack $name] setup_slack
  lassign [dict get $hold slack $name] hold_slack at_macro

  if {$at_macro} {
    append hold_slack " (estimate)"
    lappend estimated $name
  }
  lappend rows [list $name \
    [dict get $figures bits] [dict get $figures nets] [dict get $figures mean] \
    [dict get $figures longest] [dict get $figures total] [plan_length $length $item] \
    [dict get $figures layers] [dict get $figures stations] [plan_stations $stations] \
    [dict get $figures repeaters] [dict get $figures hold_cells] $setup_slack $hold_slack]
  lappend share_rows [concat [list $name] [dict get $figures shares]]

  # One name a line, the bus and its plan row on the first
  set from    [dict get $figures from]
  set through [dict get $figures through]
  set to      [dict get $figures to]
  set count [expr {max([llength $from], [llength $through], [llength $to])}]
  for {set line 0} {$line < $count} {incr line} {
    set row [list [expr {$line == 0 ? $name : ""}]]
    foreach patterns [list $from $through $to] {
      set pattern [lindex $patterns $line]
      lappend row [expr {$pattern eq "" ? "" : "``$pattern``"}]
    }
    lappend row [expr {$line == 0 ? $plan_row : ""}]
    lappend end_rows $row
  }
}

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

# The fast corner takes the SRAMs' -55 C view
if {[llength $estimated] > 0} {
  set estimate_note [list \
    "The hold slack of a bus whose worst hold path ends at an SRAM pin is marked as an" \
    "estimate, because the fast corner takes the kit's only fast SRAM view, which is at" \
    "-55 C."]
} else {
  set estimate_note [list \
    "No bus has its worst hold path at an SRAM pin, where the fast corner takes the kit's" \
    "only fast SRAM view, which is at -55 C."]
}

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

# The header names no path or date, so that a rebuild of the same layout
# gives the same file.
set text [list \
  ".. Generated by '$::env(BUS_COMMAND)' (scripts/bus_plan.tcl, scripts/bus_plan_doc.tcl) from the routed database. Do not edit." \
  ".. ----------------------------------------------------------------------------" \
  ".. [file tail $::env(BUS_PLAN)] : long buses of the routed chip" \
  ".. ----------------------------------------------------------------------------" \
  "" \
  "====================" \
  "Bushbuck-CM bus plan" \
  "====================" \
  "" \
  "The long buses of \"Bushbuck-CM design plan\", section 11.4, are measured here on the" \
  "routed layout and set beside the plan's estimates. Lengths and layers are those of the" \
  "routed wires." \
  "" \
  "The buses are timed as sign-off times the chip. Setup is checked at the slow corner" \
  "(1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), each in a session of its" \
  "own that loads only its corner's cell, pad and SRAM libraries. Both sessions read the" \
  "functional mode's sign-off constraints, with propagated clocks and 5% derates on cells" \
  "and nets. The parasitics are extracted from the final DEF by OpenROAD with the kit's" \
  "rules, and their capacitance is scaled by 1.12 for the slow corner and by 0.88 for the" \
  "fast corner, as sign-off scales its max and min RC corners." \
  "" \
  "1. Buses" \
  "========" \
  "" \
  "Each bus is listed below with its routed nets, the stations and repeaters on them, its" \
  "worst setup and hold slack, and the length and stations that the plan estimates for it." \
  "Lengths are in um and slacks in ns." \
  "" \
  [table "Long buses" \
    {Bus Bits Nets "Mean net" "Longest net" "Total wire" "Plan length" Layers Stations \
     "Plan stations" Repeaters "Hold cells" "Setup, slow" "Hold, fast"} \
    $rows] \
  {*}$estimate_note \
  "" \
  "2. Wire by layer" \
  "================" \
  "" \
  "The share of each bus's wire on each routing layer is given below in percent." \
  "" \
  [table "Wire by layer" [concat Bus [dict get $setup layers]] $share_rows] \
  "3. Ends of the buses" \
  "====================" \
  "" \
  "A bus starts at the outputs of the cells under From and ends at data inputs of the" \
  "cells under To, and may pass the logic under Through. The cells are found in the" \
  "routed netlist by the names below, which leave out bit indices and the suffix that" \
  "synthesis gives a register. The plan row is the row of section 11.4 that holds the" \
  "bus's estimate, and where that row gives a length for each slice, the bus takes its" \
  "own slice's." \
  "" \
  [table "Ends of the buses" {Bus From Through To "Plan row"} $end_rows] \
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
  "and the longest net are taken over the bus's nets, and the total wire is that of all" \
  "of them. The plan's length is a Manhattan estimate from the start of a bit to its" \
  "end, and is therefore nearest to the longest net of an unbuffered bus. Stations are" \
  "the registers that a bit passes on its way, so a load enable and its register count" \
  "once. Hold cells are the buffers and delay cells that hold repair inserted, which it" \
  "names hold or eco_hold. Repeaters are the other buffers, inverters and delay cells on" \
  "the nets." \
  "" \
  "A bus is timed at the pins where its data arrive, at its end and at each station. The" \
  "slack of such a pin is that of the worst path through it, so the slack of a bus is" \
  "that of the worst path that passes the bus, up to a station or to the first register" \
  "or SRAM pin behind its end. A register behind the end of a bus can have a worse path" \
  "that does not pass the bus, which is not counted here." \
]

set plan $::env(BUS_PLAN)
set file [open $plan.new w]
puts $file [join $text "\n"]
close $file
file rename -force $plan.new $plan

puts "Bus plan written to [checkout_path $plan]"
foreach row $rows {
  puts [format "%-22s %4s bits  longest %5s um  stations %-6s  repeaters %4s  hold cells %4s  setup %7s  hold %s" \
    [lindex $row 0] [lindex $row 1] [lindex $row 4] [lindex $row 8] [lindex $row 10] [lindex $row 11] \
    [lindex $row 12] [lindex $row 13]]
}
