# Timing and abstract views of a partition, one corner a session

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
set design [[ord::get_db_block] getName]

# Constraints and parasitics of the stage
if {$::env(VIEW_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(VIEW_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# The model keeps the partition's own tree delay, and the top adds its source
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
