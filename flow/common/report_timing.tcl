# Timing of a layout stage at one corner

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)

# Constraints, against the built tree once there is one
set tree_built [expr {[info exists ::env(TIMING_CLOCK_TREE)] && $::env(TIMING_CLOCK_TREE)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics of the stage: placement, global routes or an extracted SPEF
source $::env(TIMING_RC)
set parasitics placement
if {[info exists ::env(TIMING_PARASITICS)]} {
  set parasitics $::env(TIMING_PARASITICS)
}
switch -glob -- $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  *.spef { read_spef $parasitics }
  default { error "unknown parasitics $parasitics" }
}

puts "timing at the $::env(TIMING_CORNER) corner of [file tail $::env(LAYOUT_IN)], $::env(TIMING_SDC), [file tail $parasitics]"
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_wns -min
report_tns -min
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
