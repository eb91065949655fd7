# Timing repair against the built clock tree

# Read the constraints again, so that the port budgets count from the mean
# arrival of the tree at the registers
set ::clock_tree_built 1
read_sdc $::env(TNR_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
