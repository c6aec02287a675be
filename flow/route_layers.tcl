# ----------------------------------------------------------------------------
# route_layers.tcl : routing layers and global-route capacity
# ----------------------------------------------------------------------------

# Signal layers
# TopMetal1 and TopMetal2 belong to the power grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity
# Metal2 and Metal3 carry the cells' pin access, so global routing keeps
# more of them free for the detailed router.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
