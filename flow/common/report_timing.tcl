# Timing of a layout stage at one corner

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

puts "timing at the $::env(TIMING_CORNER) corner of [file tail $::env(LAYOUT_IN)], $::env(TIMING_SDC)"
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_wns -min
report_tns -min
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap fanout}
