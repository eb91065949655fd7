# Flat timing of the die, one corner and mode

source [file join [file dirname [file normalize [info script]]] flat_timing_design.tcl]

# Run a report, print it and return the least of the figures next to the
# pattern, with the report's text in the caller's variable report
proc flat_figure {command pattern} {
  upvar report text
  with_output_to_variable text {{*}$command}
  puts -nonewline $text
  set values [concat [regexp -all -inline -- "$pattern +(\[-0-9.eE+]+)" $text] \
                [regexp -all -inline -- "(\[-0-9.eE+]+) +$pattern" $text]]
  set numbers [lmap {match value} $values {set value}]
  if {![llength $numbers]} {
    flat_fail "cannot read a figure from '[lrange $command 0 2]'"
  }
  foreach value $numbers {
    if {![string is double -strict $value]} {
      flat_fail "'$value' from '[lrange $command 0 2]' is no number"
    }
  }
  return [tcl::mathfunc::min {*}$numbers]
}

# Worst slack and total negative slack of each side
set setup_worst [flat_figure {report_worst_slack -max -digits 4} {worst slack max}]
set setup_total [flat_figure {report_tns -max -digits 4} {tns max}]
set hold_worst [flat_figure {report_worst_slack -min -digits 4} {worst slack min}]
set hold_total [flat_figure {report_tns -min -digits 4} {tns min}]

# Worst paths through the partitions' ports
set boundary [get_pins -of_objects [get_cells $flat_instances]]
puts "flat timing $flat_label: worst paths across the partition boundary"
report_checks -through $boundary -path_delay max -format end -group_path_count 5
report_checks -through $boundary -path_delay min -format end -group_path_count 5
foreach side {max min} check {setup hold} {
  set command [list report_checks -through $boundary -path_delay $side -sort_by_slack -digits 3 -fields {slew cap fanout}]
  set boundary_$check [flat_figure $command {slack \((?:MET|VIOLATED)\)}]
  if {![regexp {Startpoint: (\S+)} $report -> start] || ![regexp {Endpoint: (\S+)} $report -> end]} {
    flat_fail "cannot read the worst $check path across the boundary"
  }
  puts [format "flat timing %s: boundary %s %.3f ns from %s to %s" $flat_label $check [set boundary_$check] $start $end]
}

# Worst paths anywhere
puts "flat timing $flat_label: worst paths of the die"
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# List the setup endpoints under a slack, when asked
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_MODE) eq "func" && $::env(FLAT_CORNER) eq "slow"} {
  source [file join [file dirname [file normalize [info script]]] endpoint_list.tcl]
  write_endpoint_list $::env(FLAT_ENDPOINTS) $::env(FLAT_ENDPOINT_SLACK_MAX)
}

set verdict pass
if {$setup_worst < 0 || $hold_worst < 0} {
  set verdict FAIL
}
puts [format "flat timing %s: setup %.3f ns TNS %.3f ns (boundary %.3f), hold %.3f ns TNS %.3f ns (boundary %.3f): %s" \
  $flat_label $setup_worst $setup_total $boundary_setup $hold_worst $hold_total $boundary_hold $verdict]
if {$verdict ne "pass"} {
  exit 1
}
