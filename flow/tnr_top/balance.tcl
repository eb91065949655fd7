# Clock balance across the hierarchy, then timing repair

set delay_cell sg13g2_buf_2
set sram_lead 0.05

# Mean late arrival of a clock at a list of pins, in ns
proc ::clock_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Delay a tap until the pins behind it reach an arrival
# Buffers go in one at a time in front of the tap, each a few microns from
# the last towards the hub, so that a chain at an SRAM stays clear of the
# pins there. The chain stops at the count that lands nearest the aim. The
# first buffer is taken to add 0.14 ns, as it did at the top tree's tap, so
# that a gap of a few picoseconds gets no buffer.
proc ::clock_pad {tap pins aim cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set hub [[[ord::get_db_block] findInst clk_hub_buffer] getBBox]
  set count 0
  set step 0.14
  while 1 {
    estimate_parasitics -placement
    set now [clock_mean $pins]
    if {$now + $step / 2 >= $aim || $count >= 40} {
      break
    }
    set box [[[ord::get_db_block] findInst $tap] getBBox]
    set dx [expr {([$hub xMin] - [$box xMin]) / double($dbu)}]
    set dy [expr {([$hub yMin] - [$box yMin]) / double($dbu)}]
    set distance [expr {max(hypot($dx, $dy), 1.0)}]
    set location [list [expr {[$box xMin] / double($dbu) + 4.0 * $dx / $distance}] \
      [expr {[$box yMin] / double($dbu) + 4.0 * $dy / $distance}]]
    incr count
    set name [regsub {(_delay_[0-9]+)?_buffer$} $tap {}]_delay_$count
    unset_dont_touch [get_cells $tap]
    set inst [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $tap/A] \
      -location $location -buffer_name $name -net_name $name]]]
    set_dont_touch [get_cells $tap]
    $inst rename ${name}_buffer
    [[$inst findITerm X] getNet] rename $name
    set tap ${name}_buffer
    set_dont_touch [get_cells $tap]
    estimate_parasitics -placement
    set step [expr {[clock_mean $pins] - $now}]
  }
  list $count [clock_mean $pins]
}

proc ::tap_loads {tap} {
  get_pins -of_objects [get_nets -of_objects [get_pins $tap/X]] -filter "direction == input"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Downsize the leaf buffers of the top's tree
# The tree builder puts sg13g2_buf_16 at nearly every leaf of eight sinks or
# fewer, whose edges then rise in under 0.04 ns. Each leaf takes the
# smallest buffer that keeps the slew at its sinks within the aim at the slow
# corner, which saves area and clock power. The balance below counts the
# leaves' new delay.
set leaf_slew_aim 0.12

proc ::leaf_slew {leaf} {
  set worst 0.0
  foreach pin [tap_loads $leaf] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set pending {}
foreach cell [get_cells clkbuf_leaf_*] {
  if {[get_property $cell ref_name] eq "sg13g2_buf_16"} {
    lappend pending [get_full_name $cell]
  }
}
foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  foreach leaf $pending {
    replace_cell [get_cells $leaf] $size
  }
  estimate_parasitics -placement
  set over {}
  foreach leaf $pending {
    if {[leaf_slew $leaf] > $leaf_slew_aim} {
      lappend over $leaf
    }
  }
  puts [format "Clock leaves: %d take %s" [expr {[llength $pending] - [llength $over]}] $size]
  set pending $over
  if {![llength $pending]} {
    break
  }
}

# Partition latency Lp, from the views
# The partition's clock record gives the mean arrival of its registers
# behind its clock pin, at each corner.
set record [open [file join $::env(REF_VIEWS) $::env(REF_VIEW_NAME)_clock.csv]]
set header [split [gets $record] ,]
set partition_latency ""
while {[gets $record line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields [lsearch $header corner]] eq "slow"} {
    set partition_latency [lindex $fields [lsearch $header mean_ns]]
  }
}
close $record
if {![string is double -strict $partition_latency]} {
  error "no slow-corner mean latency in the partition's clock record"
}

# Registers of the top
set register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
  if {![$master isBlock]} {
    lappend register_pins $pin
  }
}
set partition_pins [get_pins u_ref*/clk]
set top_mean [clock_mean $register_pins]
set partition_mean [expr {[clock_mean $partition_pins] + $partition_latency}]
puts [format "Clock before balancing: top registers %.3f ns, partition registers %.3f ns with Lp %.3f ns" \
  $top_mean $partition_mean $partition_latency]

# Balance the partitions against the top
# The later side stays, and the earlier one gets a delay chain at its tap.
if {$partition_mean > $top_mean} {
  lassign [clock_pad clk_top_buffer $register_pins $partition_mean $delay_cell] count top_mean
  puts [format "Top tree delayed by %d buffers, its registers now at %.3f ns" $count $top_mean]
} else {
  foreach tap {clk_west_partitions_buffer clk_east_partitions_buffer} {
    lassign [clock_pad $tap [tap_loads $tap] [expr {$top_mean - $partition_latency}] $delay_cell] count arrival
    puts [format "%s delayed by %d buffers, its pins now at %.3f ns" $tap $count $arrival]
  }
}

# Lead each SRAM against the registers that drive it
# Its clock pins may come up to 0.3 ns ahead of those registers, which saves
# hold repair on its inputs. After routing the lead came out 0.16 ns larger
# than these placement estimates showed (0.36 ns for an aim of 0.2 ns), so
# the aim is 0.05 ns.
foreach tap [get_cells clk_sram_*_buffer] {
  set tap [get_full_name $tap]
  set pins [tap_loads $tap]
  set sram [get_full_name [get_cells -of_objects [lindex $pins 0]]]
  set drivers {}
  foreach pin [get_fanin -to [get_pins $sram/* -filter "direction == input"] -startpoints_only] {
    if {[get_property $pin is_register_clock] && [get_full_name [get_cells -of_objects $pin]] ne $sram} {
      lappend drivers $pin
    }
  }
  set aim [expr {[clock_mean $drivers] - $sram_lead}]
  lassign [clock_pad $tap $pins $aim $delay_cell] count arrival
  puts [format "%s clocked at %.3f ns after %d delay buffers, its %d driving registers at %.3f ns" \
    $sram $arrival $count [llength $drivers] [clock_mean $drivers]]
}

# Arrivals after balancing
puts [format "Clock after balancing: top registers %.3f ns, partition registers %.3f ns" \
  [clock_mean $register_pins] [expr {[clock_mean $partition_pins] + $partition_latency}]]
report_clock_latency
detailed_placement

# Timing repair against the built tree
# The constraints are read again, so that the port budgets count from the
# mean arrival of the tree at the port registers.
set ::clock_tree_built 1
read_sdc $::env(TNR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
