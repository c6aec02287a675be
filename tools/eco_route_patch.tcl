# ----------------------------------------------------------------------------
# eco_route_patch.tcl : patch table nets on Metal2 and Metal3
# ----------------------------------------------------------------------------

# Layers and capacity of the base
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Nets of the patch table: the new ones, those that its pins join or leave,
# and the fanout nets whose loads move
set patch_block [ord::get_db_block]
set patch_nets {}
foreach row $::eco_patch {
  lassign $row cell inputs output loads fanouts
  set inst [$patch_block findInst $cell]
  foreach {pin name} [concat $inputs $output] {
    lappend patch_nets $name
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} {
      lappend patch_nets [$old getName]
    }
  }
  foreach {load pin} $loads {
    lappend patch_nets [[[[$patch_block findInst $load] findITerm $pin] getNet] getName]
  }
  foreach {source pin} $fanouts {
    lappend patch_nets [[[[$patch_block findInst $source] findITerm $pin] getNet] getName]
  }
}

# The new nets exist before the patch, so that they take their layers here
foreach name [lsort -unique $patch_nets] {
  if {[string match eco_* $name] && [$patch_block findNet $name] eq "NULL"} {
    [odb::dbNet_create $patch_block $name] setSigType SIGNAL
  }
}

# The patch nets take Metal2 and Metal3 where they can. The router leaves
# every other net as it is, but for a neighbour that it moves aside to
# reach a pin.
set routed {}
foreach name [lsort -unique $patch_nets] {
  if {[$patch_block findNet $name] ne "NULL"} {
    lappend routed $name
  }
}
set_net_routing -layers Metal2-Metal3 $routed
puts "eco_route: [llength $routed] patch nets on Metal2 and Metal3"
