# ------------------------------------------------------------------
# fastroute.tcl
# Signal layers and global-route capacity
# ------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5

# Metal2 carries the cells' pin access, so most of its capacity is
# held back to keep detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
