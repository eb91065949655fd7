# Slack at each port of the partition alone, one mode and corner

proc slack_fail {message} {
  puts "port slack: $message"
  exit 1
}

foreach name {FLAT_LEFS FLAT_LIBS FLAT_PARTITION FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF PORT_SDC PORT_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    slack_fail "$name is not set"
  }
}

# Link the partition's final netlist with its parasitics
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $::env(FLAT_PARTITION)
read_spef $::env(FLAT_PARTITION_SPEF)

# Its own constraints against the built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
with_output_to_variable worst {report_worst_slack -max; report_worst_slack -min}

# Mean early and late clock arrival at the flip-flops behind the clock pin
set early {}
set late {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}
foreach time [concat $early $late] {
  if {![string is double -strict $time] || abs($time) > 1e6} {
    slack_fail "a flip-flop has no clock arrival"
  }
}
set early_mean [format %.4f [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
set late_mean [format %.4f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]

# Worst setup and hold slack of the paths through each port
set table [open $::env(PORT_TABLE) w]
puts $table "port,direction,early_mean_ns,late_mean_ns,slack_max_ns,slack_min_ns"
foreach port [get_ports *] {
  set row [list [get_full_name $port] [get_property $port direction] $early_mean $late_mean]
  foreach side {max min} {
    set value [get_property $port slack_$side]
    lappend row [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.4f $value] : ""}]
  }
  puts $table [join $row ,]
}
close $table
puts "port slack: [llength [get_ports *]] ports of $::env(FLAT_PARTITION) with $::env(PORT_SDC), in $::env(PORT_TABLE)"
