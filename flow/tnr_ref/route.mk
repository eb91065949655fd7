# Reference partition routing and finish

# Global routing
# Repair at global route and antenna repair run as the flow has them. The
# layer adjustments are set with the tracks, in the floorplan.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Diodes at the inputs whose gates lie far inside, placed before the route
export PRE_GLOBAL_ROUTE_TCL = $(TNR_FLOW)/antenna.tcl

# Detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# Fill
# Filler cells only: the kit's decap cells break rule M1.b next to routed
# Metal1.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
