# ----------------------------------------------------------------------------
# hub_route.tcl : global-route capacity of the full-size hub
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
