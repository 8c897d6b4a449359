#==============================================================================
# fastroute.tcl  Global route layers and capacity of the scratchpad
#==============================================================================

# Crowded Metal2 slows the detailed router most on this kit, so the global
# router leaves it 35% of its tracks, Metal3 half, and the upper layers 85%.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
