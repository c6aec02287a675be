# ----------------------------------------------------------------------------
# global_route.tcl : congestion of the placed design
# ----------------------------------------------------------------------------

read_db $::env(PLACED_ODB)

# Capacity as the router will see it: Metal2 and Metal3 crowd the cells'
# pins, so they keep more room free than the upper layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT)
write_guides $::env(ROUTE_GUIDES)
