# Second pass of the detailed router

# Repair the antennas that are left and route again
# Each call of the router goes on from the wires of the one before. On this
# die the first call can stop with a few spacing faults at the north SRAM's
# pin edge, where its read registers and tie cells crowd, and a second call
# with the same options closes them.
repair_antennas
detailed_route {*}$::all_args
