# Settings of the bad floorplan case, as the partition's flow has them
export MACRO_PLACE_HALO = 10 10
export TNR_UTILIZATION = 56
export SRAM_CHANNEL = 70
export SUPPLY_PIN_LAYER = TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SCAN_CHAINS = 4
export SCAN_SYNC_STAGES = ^(.*\.)?stages\[([0-9]+)\](\$$.*)?$$
