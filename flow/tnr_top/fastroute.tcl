# Global routing layers

set_routing_layers -signal Metal2-TopMetal1

# Capacity kept back per layer
# Metal2 holds most pin access, so it gets the largest reserve. This split
# routed in under half the time of a flat reserve on blocks of this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
