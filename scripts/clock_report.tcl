# Flat clock report, one corner

source [file join [file dirname [file normalize [info script]]] flat_timing_design.tcl]

foreach name {CLOCK_INSERTION_NS CLOCK_SKEW_NS HOLD_SHARE_PCT HOLD_PATTERN CLOCK_JUDGED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
}
set judged [expr {$::env(FLAT_CORNER) in $::env(CLOCK_JUDGED)}]
set failures {}

# Instance of the partition that holds a cell, or the top
proc owner {name} {
  foreach instance $::flat_instances {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return $::env(FLAT_TOP)
}

set owners [concat $flat_instances $::env(FLAT_TOP)]

# Print the timer's own latency summary, which also brings the timing up to
# date before any arrival is read
report_clock_latency
set sinks_file [open [file join $::env(FLAT_OUT) sinks_$::env(FLAT_CORNER).tsv] w]
puts $sinks_file "clock\tsink\towner\tkind\tearly_ns\tlate_ns"

# Arrival of the rising edge at every flip-flop and SRAM clock pin, midway
# between the early and late arrivals
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      flat_fail "$name has no arrival of $clock ($early, $late)"
    }
    set owner [owner $name]
    set kind [expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "flop"}]
    dict lappend arrivals $owner [list $kind [expr {($early + $late) / 2}]]
    puts $sinks_file "$clock\t$name\t$owner\t$kind\t$early\t$late"
  }
  if {![dict size $arrivals]} {
    flat_fail "$clock reaches no flip-flop or SRAM"
  }

  puts "clock report $flat_label: $clock, arrival of the rising edge in ns, midway between early and late"
  puts [format "  %-10s %7s %8s %8s %6s %8s %8s" owner flops min max srams min max]
  set all {}
  foreach owner $owners {
    if {![dict exists $arrivals $owner]} continue
    set times {flop {} sram {}}
    foreach sink [dict get $arrivals $owner] {
      lassign $sink kind time
      dict lappend times $kind $time
      lappend all $time
    }
    set line [format "  %-10s" $owner]
    foreach kind {flop sram} width {7 6} {
      set values [dict get $times $kind]
      if {[llength $values]} {
        append line [format " %${width}d %8.3f %8.3f" [llength $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      } else {
        append line [format " %${width}d %8s %8s" 0 - -]
      }
    }
    puts $line
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  set result [format "clock report %s: %s insertion delay %.3f ns (under %s), skew %.3f ns (within %s) over %d sinks" \
    $flat_label $clock $insertion $::env(CLOCK_INSERTION_NS) $skew $::env(CLOCK_SKEW_NS) [llength $all]]
  if {$insertion >= $::env(CLOCK_INSERTION_NS)} {
    lappend failures "$clock insertion delay"
  }
  if {$skew > $::env(CLOCK_SKEW_NS)} {
    lappend failures "$clock skew"
  }
  puts $result
}
close $sinks_file

# Hold buffers: the cells whose names the hold repair gives, against every
# standard cell of the same owner but fillers and decaps, which the sign-off
# netlist leaves out too
set areas {}
foreach lib_cell [get_lib_cells */*] {
  dict set areas [get_name $lib_cell] [get_property $lib_cell area]
}
set cell_area {}
set hold_area {}
set hold_count {}
foreach owner $owners {
  dict set cell_area $owner 0.0
  dict set hold_area $owner 0.0
  dict set hold_count $owner 0
}
foreach cell [get_cells -hierarchical *] {
  set reference [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical] || [string match RM_* $reference]
      || [string match *_fill_* $reference] || [string match *_decap_* $reference]} continue
  if {![dict exists $areas $reference]} {
    flat_fail "[get_full_name $cell] is a $reference, which no library gives an area"
  }
  set name [get_full_name $cell]
  set owner [owner $name]
  set area [dict get $areas $reference]
  dict set cell_area $owner [expr {[dict get $cell_area $owner] + $area}]
  if {[regexp -- $::env(HOLD_PATTERN) [lindex [split $name /] end]]} {
    dict set hold_area $owner [expr {[dict get $hold_area $owner] + $area}]
    dict incr hold_count $owner
  }
}
puts "clock report $flat_label: hold buffers, area in um2"
puts [format "  %-10s %12s %8s %10s %7s" owner cell_area buffers area share]
set die_cells 0.0
set die_hold 0.0
foreach owner $owners {
  set share [expr {100.0 * [dict get $hold_area $owner] / max([dict get $cell_area $owner], 1e-9)}]
  puts [format "  %-10s %12.1f %8d %10.1f %6.2f%%" $owner [dict get $cell_area $owner] \
    [dict get $hold_count $owner] [dict get $hold_area $owner] $share]
  set die_cells [expr {$die_cells + [dict get $cell_area $owner]}]
  set die_hold [expr {$die_hold + [dict get $hold_area $owner]}]
  if {$share >= $::env(HOLD_SHARE_PCT)} {
    lappend failures "hold buffers of $owner"
  }
}
set die_share [expr {100.0 * $die_hold / max($die_cells, 1e-9)}]
puts [format "clock report %s: hold buffers %.2f%% of the die's cell area (under %s%%)" \
  $flat_label $die_share $::env(HOLD_SHARE_PCT)]
if {$die_share >= $::env(HOLD_SHARE_PCT)} {
  lappend failures "hold buffers of the die"
}

if {!$judged} {
  puts "clock report $flat_label: information, the targets hold at the $::env(CLOCK_JUDGED) corner"
} elseif {[llength $failures]} {
  puts "clock report $flat_label: FAIL, missed: [join $failures {, }]"
  exit 1
} else {
  puts "clock report $flat_label: pass"
}
