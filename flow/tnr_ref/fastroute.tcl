# Global routing resources

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep 15% of every layer for the detailed router. The channels in front of
# the SRAMs reach the logic band only past the SRAMs' ends, and the 65% kept
# on Metal2 and 50% on Metal3 left 210 tracks of overflow there. Detailed
# routing of the partition takes seconds either way.
set_global_routing_layer_adjustment Metal2-Metal5 0.15
