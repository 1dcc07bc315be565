# Routing layers only. The layer adjustments wait for the global route
# (pre_global_route.tcl), since the placer would read them too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock met3-$::env(MAX_ROUTING_LAYER)
