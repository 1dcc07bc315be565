# Global-route layer adjustments, set here because the placer would read
# them too. Lighter use of met1 and met2 halved detailed routing on sky130hd.
source [file join [file dirname [info script]] tie_padding.tcl]

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock met3-$::env(MAX_ROUTING_LAYER)

# Repair after global routing leaves room for the longer detailed routes
# and the antenna diodes: run full-2 ended with 608 slew misses at ss.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20
