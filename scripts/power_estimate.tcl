# Power estimate of a layout stage

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Read or estimate the parasitics of the stage
source $::env(POWER_RC)
set parasitics $::env(POWER_PARASITICS)
switch -glob -- $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  *.spef { read_spef $parasitics }
  default { error "unknown parasitics $parasitics" }
}
puts "power: [file tail $::env(LAYOUT_IN)] with [file tail $parasitics] parasitics"

# Read the workload's activity
# Each line holds a pin or port name with hierarchy in dots, its transitions
# per second and its duty. The names are matched as the sign-off run matches
# them, so a pin that the stage added (a tree or repair buffer) keeps the
# activity that the timer propagates to it.
set file [open $::env(POWER_ACTIVITY)]
set entries 0
while {[gets $file line] >= 0} {
  if {[llength $line] != 3} {
    error "activity line not understood: $line"
  }
  lassign $line name density duty
  set activity($name) [list $density $duty]
  incr entries
}
close $file
if {$entries == 0} {
  error "no activity in $::env(POWER_ACTIVITY)"
}

# Annotate pins and ports
# Densities are given per nanosecond, the time unit of the constraints.
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
puts [format "power: %d of %d pins annotated (%.1f %%) from %d entries" $annotated $pins \
  [expr {100.0 * $annotated / max($pins, 1)}] $entries]

# Total power of each row of a power report, in mW, by the row's last word
proc ::power_rows {args} {
  sta::redirect_string_begin
  report_power -digits 6 {*}$args
  set rows {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^\s*([A-Z][a-z]+)?\s*[-0-9.e+]+\s+[-0-9.e+]+\s+[-0-9.e+]+\s+([-0-9.e+]+)\s*(\S+)?\s*$} $line -> group total name]} {
      set key [expr {$group ne "" ? $group : [string map {\\ {}} $name]}]
      dict set rows $key [expr {1000.0 * $total}]
    }
  }
  return $rows
}

# Report the groups
report_power -digits 4
set groups [power_rows]
foreach group {Clock Sequential Combinational Macro Total} {
  if {![dict exists $groups $group]} {
    error "no $group row in the power report"
  }
  puts [format "power: %-13s %8.3f mW" [string tolower $group] [dict get $groups $group]]
}

# Partitions, which count as macros and are signed off on their own runs
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend partitions [$inst getName]
  }
}
set partition_mw 0.0
if {[llength $partitions] > 0} {
  foreach mw [dict values [power_rows -instances [get_cells $partitions]]] {
    set partition_mw [expr {$partition_mw + $mw}]
  }
  puts [format "power: partitions    %8.3f mW in %d instances" $partition_mw [llength $partitions]]
  puts [format "power: own           %8.3f mW" [expr {[dict get $groups Total] - $partition_mw}]]
}

# Clock tree buffers and their levels
# A buffer or inverter belongs to the tree when a clock arrives at its
# output. Its level counts the tree buffers between it and the clock
# source, through clock gates.
set tree {}
foreach cell [get_cells -hierarchical *] {
  set master [get_lib_cells -of_objects $cell -quiet]
  if {$master eq "" || !([get_property $master is_buffer] || [get_property $master is_inverter])} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [get_property $output clocks]] > 0} {
    dict set tree [get_full_name $cell] [get_property $cell ref_name]
  }
}
proc ::tree_level {name} {
  global tree levels
  if {[info exists levels($name)]} {
    return $levels($name)
  }
  set levels($name) 0
  set input {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend input $pin
    }
  }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
  if {[llength $driver] == 1 && [llength [get_property $driver clocks]] > 0} {
    set upstream [get_full_name [get_cells -of_objects $driver]]
    set levels($name) [expr {[tree_level $upstream] + [dict exists $tree $upstream]}]
  }
  return $levels($name)
}

set tree_mw 0.0
set sums {}
set count {}
if {[dict size $tree] > 0} {
  dict for {name mw} [power_rows -instances [get_cells [dict keys $tree]]] {
    set tree_mw [expr {$tree_mw + $mw}]
    set power($name) $mw
  }
}
foreach name [dict keys $tree] {
  set level [tree_level $name]
  set cell [dict get $tree $name]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set net [get_nets -of_objects $output]
  dict incr count $level,$cell
  foreach {key value} [list wire [get_property $net wire_capacitance] pin [get_property $net pin_capacitance] \
      mw [expr {[info exists power($name)] ? $power($name) : 0.0}]] {
    dict set sums $level $key [expr {[dict exists $sums $level $key] ? [dict get $sums $level $key] + $value : $value}]
  }
}
puts [format "power: clock tree buffers %8.3f mW in %d cells, %.1f %% of the clock group" $tree_mw [dict size $tree] \
  [expr {100.0 * $tree_mw / max([dict get $groups Clock], 1e-9)}]]
puts "power: level  cells  wire_pf  pin_pf  mw  by cell"
foreach level [lsort -integer [dict keys $sums]] {
  set cells {}
  set total 0
  dict for {key number} $count {
    lassign [split $key ,] key_level cell
    if {$key_level == $level} {
      lappend cells "$cell:$number"
      incr total $number
    }
  }
  puts [format "power: %5d %6d %8.3f %7.3f %6.3f  %s" $level $total [dict get $sums $level wire] \
    [dict get $sums $level pin] [dict get $sums $level mw] [lsort $cells]]
}
puts "power: estimate finished"
