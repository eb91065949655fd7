# Hand-off SDC as the timer reads it alone

# Count the clocks and their pins
set clocks [all_clocks]
if {![llength $clocks]} {
  puts "sdc check: no clock"
  exit 1
}
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Refuse an endpoint that the constraints leave open
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> endpoints]} {
  set names [lmap {line name} [regexp -all -inline -line {^\s+(\S+)$} $unconstrained] {set name}]
  puts "sdc check: $endpoints unconstrained endpoints, such as [lrange $names 0 2]"
  exit 1
}

# Report the worst slack with the parasitics, where they were read
set slack ""
if {[llength [info commands report_worst_slack]]} {
  with_output_to_variable setup {report_worst_slack -max -digits 3}
  with_output_to_variable hold {report_worst_slack -min -digits 3}
  set slack ", [string trim $setup], [string trim $hold]"
}
puts "sdc check: read with [llength $clocks] clocks ([join $clock_ports {, }])$slack"
