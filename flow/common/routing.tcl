# Wire parasitics and routing layers

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Global routes use 70% of each layer's tracks
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.3
