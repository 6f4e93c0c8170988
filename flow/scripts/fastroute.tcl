# ==============================================================================
# fastroute.tcl
# Global routing layers and capacity
# ==============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity by layer
# Metal2 carries most pin access and crowds first, so it is reserved most.
# A crowded Metal2 is what makes detailed routing slow on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
