# Partition port timing in the flat die, one mode and corner

source [file join [file dirname [file normalize [info script]]] flat_timing_design.tcl]

# Check the clock and the table to write
foreach name {BUDGET_CLOCK BUDGET_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
}
set clock [get_clocks -quiet $::env(BUDGET_CLOCK)]
if {$clock eq ""} {
  flat_fail "no clock $::env(BUDGET_CLOCK) in $::env(FLAT_SDC)"
}

# Bring the arrivals and required times up to date
with_output_to_variable worst {report_worst_slack -max; report_worst_slack -min}

# A time from the timer, or empty where no path reaches the pin
proc budget_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Worst of the values that are set
proc budget_worst {pick values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# One row for each port of each instance
set table [open $::env(BUDGET_TABLE) w]
puts $table "instance,port,direction,early_mean_ns,late_mean_ns,arrival_max_ns,arrival_min_ns,required_max_ns,required_min_ns"
foreach instance $flat_instances {

  # Mean early and late arrival at the instance's own flip-flops, which its
  # port budgets count from
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string first "$instance/" $name] != 0
        || [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend early [budget_time $pin arrival_min_rise]
    lappend late [budget_time $pin arrival_max_rise]
  }
  if {![llength $early] || "" in $early || "" in $late} {
    flat_fail "$instance has flip-flops without a clock arrival"
  }
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "port budgets %s: %s, %d flip-flops, clock arrival %.3f ns early, %.3f ns late" \
    $flat_label $instance [llength $early] $early_mean $late_mean]

  # Each port as the first pins inside the instance see it, on the port's
  # own net there: arrival at the loads of an input, required time at the
  # driver of an output
  foreach port [get_pins $instance/*] {
    set name [string range [get_full_name $port] [string length $instance/] end]
    set direction [get_property $port direction]
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $instance/$name]] {
      set leaf_name [get_full_name $leaf]
      if {[string first "$instance/" $leaf_name] == 0 && $leaf_name ne "$instance/$name"
          && [get_property $leaf direction] eq $direction} {
        lappend leaves $leaf
      }
    }
    set arrival_max {}
    set arrival_min {}
    set required_max {}
    set required_min {}
    # An arrival counts only where a checked path runs through the pin
    foreach leaf $leaves {
      foreach edge {rise fall} {
        set late_arrival [budget_time $leaf arrival_max_$edge]
        set early_arrival [budget_time $leaf arrival_min_$edge]
        set setup [budget_time $leaf slack_max_$edge]
        set hold [budget_time $leaf slack_min_$edge]
        if {$setup ne "" && $late_arrival ne ""} {
          lappend arrival_max $late_arrival
          lappend required_max [expr {$late_arrival + $setup}]
        }
        if {$hold ne "" && $early_arrival ne ""} {
          lappend arrival_min $early_arrival
          lappend required_min [expr {$early_arrival - $hold}]
        }
      }
    }
    set row [list $instance $name $direction [format %.4f $early_mean] [format %.4f $late_mean]]
    foreach {pick values} [list max $arrival_max min $arrival_min min $required_max max $required_min] {
      set value [budget_worst $pick $values]
      lappend row [expr {$value eq "" ? "" : [format %.4f $value]}]
    }
    puts $table [join $row ,]
  }
}
close $table
puts "port budgets $flat_label: wrote $::env(BUDGET_TABLE)"
