# ECO on the routed database

set start [clock seconds]

# Read the libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# Read the routed design and its constraints
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)
set_dont_use $::env(ECO_DONT_USE)
file mkdir $::env(ECO_WORK)
puts "eco: [$block getName], [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# Extract the routed wires and read them at both corners. The kit's rules
# are nominal only, so the slow and fast corners scale the capacitance as
# the final extraction does.
proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  set nominal $::env(ECO_WORK)/nominal.spef
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "$nominal has no capacitance unit of 1 PF"
    }
    set spef $::env(ECO_WORK)/$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $spef
    file delete $spef
  }
  file delete $nominal
}

# Worst setup slack at the slow corner and worst hold slack at the fast one
proc worst_slacks {} {
  return [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Length, size and extent of every net's wiring, to tell which nets the
# router changed
proc wire_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set shapes [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc count_by_master {insts} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  set text {}
  foreach master [lsort [dict keys $counts]] {
    lappend text "$master [dict get $counts $master]"
  }
  if {![llength $text]} {
    return [llength $insts]
  }
  return "[llength $insts] ([join $text {, }])"
}

# Lock every placed cell but the given ones, and return those locked
proc lock_cells {block movable} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Count the router's violations of the design, from its report
proc router_violations {report} {
  drt::check_drc -output_file $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^violation type:} $text]
  if {!$count && [string trim $text] ne ""} {
    error "unread DRC report $report"
  }
  return $count
}

proc detailed_route_eco {{seed 0} {first {}}} {
  set options {}
  if {[llength $first] && [info exists ::env(ECO_FIRST_NETS_OPTION)]} {
    lappend options $::env(ECO_FIRST_NETS_OPTION) $first
    if {[info exists ::env(ECO_KNOT_ROUTE_ARGS)]} {
      lappend options {*}$::env(ECO_KNOT_ROUTE_ARGS)
    }
  }
  detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -verbose 1 -or_seed $seed {*}$options
}

# Signal nets of the violations in a router report, with the nets of the
# macro pins within 2 um of each violation
proc violation_nets {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}]
  set reach [expr {round(2.0 * $dbu)}]
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set left [expr {round($x1 * $dbu) - $reach}]
    set bottom [expr {round($y1 * $dbu) - $reach}]
    set right [expr {round($x2 * $dbu) + $reach}]
    set top [expr {round($y2 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$iterm getBBox]
        if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
          lappend names [$net getName]
        }
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# Timing before the ECO
puts "eco: extracting the routed database"
define_process_corner -ext_model_index 0 nominal
extract_corners
lassign [worst_slacks] setup_before hold_before
set antennas_before [check_antennas]
set violations_before [router_violations $::env(ECO_WORK)/drc_before.rpt]
set wiring_before 0
if {[info exists ::env(ECO_WIRING_CHECK)]} {
  set wiring_before [eval $::env(ECO_WIRING_CHECK)]
}
puts [format "eco: before the ECO, setup %.3f ns at slow, hold %.3f ns at fast, %d antenna and %d router violations" \
  $setup_before $hold_before $antennas_before $violations_before]

# Record every cell and net before the repair
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}
set shapes_before [wire_shapes $block]

# Repair setup, then hold
# Pins are not swapped and buffers are not removed, since either would change
# the nets of cells that keep their master and place.
set repair_options {}
if {[info exists ::env(ECO_REPAIR_ARGS)]} {
  set repair_options $::env(ECO_REPAIR_ARGS)
}
global_route -start_incremental
puts "eco: repairing setup to a margin of $::env(ECO_SETUP_MARGIN) ns"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal {*}$repair_options
set hold_options {}
if {[info exists ::env(ECO_HOLD_ARGS)]} {
  set hold_options $::env(ECO_HOLD_ARGS)
}
puts "eco: repairing hold to a margin of $::env(ECO_HOLD_MARGIN) ns"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_options {*}$hold_options

# Find the new and resized cells
set added {}
set resized {}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
    dict set changed $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    dict set changed $name 1
  }
}

# Cells that the repair moved while keeping their master are changed too, so
# that they are legalized and their nets routed again
set relocated {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed $name] && [dict exists $places $name] &&
      [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend relocated $inst
    dict set changed $name 1
  }
}
puts "eco: the repair added [llength $added] cells, resized [llength $resized] and moved [llength $relocated]"

# Find the nets whose pins changed, and every net of a changed cell
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Legalize and route the touched nets again, and the router violations of
# the input
if {[dict size $changed] || [dict size $touched]} {
  puts "eco: legalizing [dict size $changed] cells with the others locked"
  set locked [lock_cells $block $changed]
  detailed_placement
  unlock_cells $locked
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: routing [dict size $touched] touched nets again"
  global_route -end_incremental
  detailed_route_eco
} elseif {$violations_before} {
  global_route -end_incremental
  puts "eco: the repair changed nothing, routing again for the $violations_before router violations of the input"
  detailed_route_eco
} else {
  global_route -end_incremental
  puts "eco: the repair changed nothing, so no net is routed again"
}

# Antenna check and repair on the final wires
# Each round repairs the nets within the margin of a limit and routes the
# changes. Cells other than the new diodes stay locked meanwhile.
set antenna_rounds 0
set diodes 0
while {$antenna_rounds < 3} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  set shapes [wire_shapes $block]
  set locked [lock_cells $block {}]
  puts "eco: repairing antennas to a margin of $::env(ECO_ANTENNA_MARGIN)%"
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  unlock_cells $locked
  set new_diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend new_diodes $inst
      dict set changed [$inst getName] 1
    }
  }
  if {![llength $new_diodes] && [wire_shapes $block] eq $shapes} {
    puts "eco: the antenna repair changed nothing"
    break
  }
  incr antenna_rounds
  incr diodes [llength $new_diodes]
  lappend added {*}$new_diodes
  puts "eco: antenna round $antenna_rounds added [llength $new_diodes] diodes, routing again"
  detailed_route_eco
  if {![check_antennas]} {
    break
  }
}

# Route the nets at each router violation that is left again from scratch
# Knots between neighbouring pins of an SRAM survived the router's rounds on
# their old wires, in the same place at each call. Fresh wires for them and
# for the nets of the pins beside them, with another seed for the router's
# choices in each round, give it other ways in. The 150 MHz top kept 9, 4
# and 1 of its 11 knots after three rounds, so up to six are run. The
# cleared nets are routed first and by their guides alone, not by slack,
# so that they choose their ways into the pins before their neighbours take
# them. Three tie and data pins of an SRAM at 0.51 um kept one knot through
# six rounds without that, as all three jogged on the one track beside the
# macro, and so they did when routed first by slack.
set clear_rounds 0
while {$clear_rounds < 6} {
  if {![router_violations $::env(ECO_WORK)/drc_knots.rpt]} {
    break
  }
  set knots [violation_nets $::env(ECO_WORK)/drc_knots.rpt]
  if {![llength $knots]} {
    break
  }
  incr clear_rounds
  puts "eco: clearing round $clear_rounds routes [llength $knots] nets at router violations again: [join [lmap net $knots {$net getName}] { }]"
  global_route -start_incremental
  foreach net $knots {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route_eco $clear_rounds [lmap net $knots {$net getName}]
}

# Placement and supplies of the result. Every cell that keeps its master
# must keep its place.
global_connect
check_placement
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed $name] && [dict exists $places $name] &&
      [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}

# Router violations and unrouted nets
set violations [router_violations $::env(ECO_WORK)/drc.rpt]
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set wiring_after 0
if {[info exists ::env(ECO_WIRING_CHECK)]} {
  set wiring_after [eval $::env(ECO_WIRING_CHECK)]
}

# Nets whose wiring changed
set rerouted 0
set shapes_after [wire_shapes $block]
dict for {name shape} $shapes_after {
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shape} {
    incr rerouted
  }
}

# Changes and checks
puts "eco: summary of the ECO on [$block getName]"
puts "eco:   cells added    [count_by_master $added]"
puts "eco:   cells resized  [count_by_master $resized]"
puts "eco:   cells moved    [count_by_master $relocated]"
puts "eco:   nets rerouted  $rerouted, [dict size $touched] of them touched by the timing repair"
puts "eco:   router violations $violations_before before, $violations after"
puts "eco:   unrouted nets  [llength $unrouted]"
puts "eco:   wiring faults  $wiring_before before, $wiring_after after"
puts "eco:   unchanged cells moved [llength $moved]"

# Stop on a fault of the result. Wiring faults of the input, such as a loop
# of one net's wire, are left as they are, but the ECO must add none.
set faults {}
if {$violations} {
  lappend faults "$violations router violations"
}
if {[llength $unrouted]} {
  lappend faults "[llength $unrouted] unrouted nets such as [lrange $unrouted 0 4]"
}
if {$wiring_after > $wiring_before} {
  lappend faults "[expr {$wiring_after - $wiring_before}] new wiring faults"
}
if {[llength $moved]} {
  lappend faults "[llength $moved] unchanged cells moved, such as [lrange $moved 0 4]"
}
if {[llength $faults]} {
  write_db [file rootname $::env(ECO_OUT)]_failed.odb
  error "the ECO left [join $faults {, }]"
}

# Timing after the ECO
puts "eco: extracting the result"
extract_corners
lassign [worst_slacks] setup_after hold_after
puts [format "eco:   setup at slow  %.3f ns before, %.3f ns after" $setup_before $setup_after]
puts [format "eco:   hold at fast   %.3f ns before, %.3f ns after" $hold_before $hold_after]

# Antenna margins of every net, from the checker's full report
set report $::env(ECO_WORK)/antennas.rpt
set antennas_after [check_antennas -verbose -report_file $report]
set margins [dict create]
set net ""
set layer ""
set ratio ""
set channel [open $report]
while {[gets $channel line] >= 0} {
  switch -regexp -matchvar match -- $line {
    {^Net: (\S+)} {
      set net [lindex $match 1]
    }
    {^\s+Layer: (\S+)} {
      set layer [lindex $match 1]
    }
    {area ratio:\s+([0-9.]+)} {
      set ratio [lindex $match 1]
    }
    {^\s+Required ratio:\s+([0-9.]+)} {
      set limit [lindex $match 1]
      if {$limit > 0} {
        set margin [expr {100.0 * ($limit - $ratio) / $limit}]
        if {![dict exists $margins $net] || $margin < [lindex [dict get $margins $net] 0]} {
          dict set margins $net [list $margin $layer $ratio $limit]
        }
      }
    }
    {^\s*$} - {^\s+Pin: } {}
    default {
      close $channel
      error "unread line of the antenna report: $line"
    }
  }
}
close $channel
if {![dict size $margins]} {
  error "the antenna report $report gives no ratio against a limit"
}
file delete $report
puts "eco:   antennas       $antennas_before violations before, $antennas_after after, $diodes diodes added"
puts "eco:   nets nearest the antenna limit:"
puts [format "eco:     %-40s %-10s %9s %9s %8s" net layer ratio limit margin]
set nearest [lsort -real -index 1 [lmap {name entry} $margins {list $name [lindex $entry 0]}]]
foreach item [lrange $nearest 0 9] {
  lassign [dict get $margins [lindex $item 0]] margin layer ratio limit
  puts [format "eco:     %-40s %-10s %9.2f %9.2f %7.1f%%" [lindex $item 0] $layer $ratio $limit $margin]
}

write_db $::env(ECO_OUT)
puts "eco:   run time       [expr {[clock seconds] - $start}] s"
