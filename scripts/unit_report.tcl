# Cells, flip-flops, area and slack of the top's units

foreach lib $::env(UNIT_LIBS) {
  read_liberty $lib
}
read_db $::env(UNIT_DB)
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set_propagated_clock [all_clocks]
source $::env(UNIT_RC)
read_spef $::env(UNIT_SPEF)
set corner $::env(UNIT_CORNER)

# Units by instance name
# Flat synthesis keeps the hierarchy in the names of registers and of a few
# other cells, so the first two levels under the top name their unit. Logic
# gates, and the cells that placement, the clock tree and repair add, carry
# names of their own and are counted apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  set parts [split [lindex [split $name {[}] 0] .]
  if {[llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  } elseif {[llength $parts] == 2} {
    set unit [lindex $parts 0]
  } else {
    set unit "(no unit in the name)"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set flop [expr {[$master isSequential] ? 1 : 0}]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 0.0]
  }
  lassign [dict get $units $unit] cells flops unit_area
  dict set units $unit [list [incr cells] [expr {$flops + $flop}] [expr {$unit_area + $area}]]
}

# Worst slack at the unit's register inputs
# Setup is read at the slow corner and hold at the fast one, each from its
# own session.
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set endpoints {}
foreach pin [all_registers -data_pins] {
  set parts [split [lindex [split [get_full_name $pin] {[}] 0] .]
  set unit [expr {[llength $parts] > 2 ? [join [lrange $parts 0 1] .] : [lindex $parts 0]}]
  dict lappend endpoints $unit $pin
}
proc ::worst_slack {pins kind} {
  set paths [find_timing_paths -to $pins -path_delay $kind -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  format %.3f [get_property [lindex $paths 0] slack]
}
set channel [open $::env(UNIT_CSV) w]
puts $channel "unit,cells,flip_flops,area_um2,worst_${kind}_slack_ns"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells flops area
  set slack ""
  if {[dict exists $endpoints $unit]} {
    set slack [worst_slack [dict get $endpoints $unit] $kind]
  }
  puts $channel [format "%s,%d,%d,%.0f,%s" $unit $cells $flops $area $slack]
}

# Inputs of the partitions, by bus, against their budgets in the views
foreach bus {fill_* pix_* cfg_*} {
  set pins [get_pins -quiet "u_ref*/$bus" -filter "direction == input"]
  if {[llength $pins]} {
    puts $channel [format "partition inputs %s,,,,%s" $bus [worst_slack $pins $kind]]
  }
}
close $channel
puts "unit report: [dict size $units] units at the $corner corner in $::env(UNIT_CSV)"
