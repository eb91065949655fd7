# Global routing layers and capacity

source [file join [file dirname [file normalize [info script]]] sizes.tcl]

# Metal1 routes only in the channels
# The west channel is 40 um wide and carries the 151 vector and APB wires,
# which fill Metal3 and Metal5 there to over 80%. Metal1 joins them in the
# channels and edge margins, and is closed over the spine, where the cells'
# rails and pins use it.
set_routing_layers -signal Metal1-TopMetal1
set_global_routing_layer_adjustment Metal1 0.0
set_global_routing_region_adjustment [list $::spine_left 0 $::spine_right $::die_height] -layer Metal1 -adjustment 1.0

# Capacity kept back per layer
# The kit's platform keeps 5% on every layer. Here Metal2 and Metal3, which
# carry the cells' pin access, keep 30%, and the layers above 10%. Metal3
# also carries the entry to every partition pin, 0.84 um apart, and Metal2
# the runs between the upper and lower partitions' pins of each shared net,
# along the gaps beside the spine. With 0.5 on Metal3 and 0.65 on Metal2
# both spine edges overflowed.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
