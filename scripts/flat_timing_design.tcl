# Flat die for timing, one corner and mode

proc flat_fail {message} {
  puts "flat timing: $message"
  exit 1
}

# Check every input first
foreach name {FLAT_TOP FLAT_PARTITION FLAT_LEFS FLAT_LIBS FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF
              FLAT_PARTITION_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
}
foreach file [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF) $::env(FLAT_SDC)] {
  if {![file exists $file]} {
    flat_fail "missing $file"
  }
}
set flat_label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set flat_ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]

# Link the top with the partition as its netlist, keeping the hierarchy so
# that each instance can take the partition's parasitics
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# Instances of the partition, whose modules the link may have made unique
set flat_instances {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set module [get_property $cell ref_name]
  if {$module eq $::env(FLAT_PARTITION) || [string match "$::env(FLAT_PARTITION)_*" $module]} {
    lappend flat_instances [get_full_name $cell]
  }
}
set flat_instances [lsort $flat_instances]
if {![llength $flat_instances]} {
  flat_fail "$::env(FLAT_TOP) holds no instance of $::env(FLAT_PARTITION)"
}
puts "flat timing $flat_label: $::env(FLAT_TOP) with [llength $flat_instances] instances of $::env(FLAT_PARTITION),\
  [llength [get_cells -hierarchical *]] cells"

# Read the top's parasitics, then the partition's under each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $flat_instances {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# Every net that carries a signal must now have parasitics: a driver without
# them may only be a tie cell or drive nothing
with_output_to_variable flat_annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $flat_annotation -> flat_unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $flat_annotation -> flat_partial]} {
  flat_fail "cannot read the parasitic annotation"
}
if {$flat_partial} {
  regexp {partially unannotated drivers\.\s*\n (\S+)} $flat_annotation -> flat_driver
  flat_fail "$flat_partial drivers reach some of their loads without parasitics, such as $flat_driver"
}
set flat_missing {}
foreach line [split [string range $flat_annotation 0 [string first partially $flat_annotation]] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  } elseif {[string match *_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {$pin eq ""} {
    flat_fail "cannot find $name, which has no parasitics"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend flat_missing $name
  }
}
if {[llength $flat_missing]} {
  flat_fail "[llength $flat_missing] loaded nets have no parasitics, such as those of [lrange $flat_missing 0 2]"
}

# Constraints of the mode, timed against the built clock trees
if {!$flat_ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$flat_ideal} {
  set_propagated_clock [all_clocks]
}

# A grade's run must time the period that it names: in functional mode the
# constraints give the core clock that period
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne "" && $::env(FLAT_MODE) eq "func"} {
  set flat_clock_name [expr {[info exists ::env(FLAT_CLOCK)] ? $::env(FLAT_CLOCK) : "clk"}]
  set flat_clock [get_clocks -quiet $flat_clock_name]
  if {$flat_clock eq ""} {
    flat_fail "$::env(FLAT_SDC) defines no clock $flat_clock_name"
  }
  set flat_period [get_property $flat_clock period]
  if {![string is double -strict $flat_period] || abs($flat_period - $::env(FLAT_PERIOD)) > 0.0005} {
    flat_fail "$::env(FLAT_SDC) gives $flat_clock_name a period of [format %.3f $flat_period] ns, not the grade's\
      $::env(FLAT_PERIOD) ns"
  }
  puts "flat timing $flat_label: $flat_clock_name at [format %.3f $flat_period] ns"
}
