# Clock arrival and routed-net figures of a layout at one corner

foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FIGURES_SPEF)
set corner $::env(FIGURES_CORNER)
set dbu [$block getDbUnitsPerMicron]

# Setup counts at the slow corner and hold at the fast one, and so do the
# late and early clock arrivals
if {$corner eq "slow"} {
  set delay max
} else {
  set delay min
}
set out [open $::env(FIGURES_OUT) w]
puts $out "worst\t$corner\t[format %.4f [sta::worst_slack -$delay]]"

# Clock arrival at every sink
# A sink is a clock pin of a register or of an SRAM or partition, where the
# clock ends.
set blocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [$inst getName] 1
  }
}
set sinks 0
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} continue
    if {![get_property $pin is_register_clock] && ![dict exists $blocks [get_full_name $inst]]} continue
    puts $out "sink\t[get_full_name $pin]\t[format %.4f [get_property $pin arrival_${delay}_rise]]"
    incr sinks
  }
}
puts "figures: $sinks clock sinks at the $corner corner"

# Wire length of a net by layer, in microns
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set length [expr {abs([$shape getDX] - [$shape getDY]) / double($::dbu)}]
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  return $lengths
}

# Slack through each routed net that the layout has
set channel [open $::env(FIGURES_NETS)]
set names [lmap line [split [string trim [read $channel]] \n] {lindex [split $line \t] 0}]
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set slack none
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] && [llength [get_pins -quiet -of_objects $sta_net]]} {
    set path [find_timing_paths -through $sta_net -path_delay $delay]
    if {[llength $path]} {
      set slack [format %.4f [get_property [lindex $path 0] slack]]
    }
  }
  set length 0.0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
  }
  set layers {}
  set lengths [layer_lengths $net]
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    lappend layers [format %s:%.1f $layer [dict get $lengths $layer]]
  }
  puts $out [join [list net $name $slack [format %.1f $length] [join $layers ,]] \t]
}

# Pins of every spare cell
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
  puts $out [join [list spare [$inst getName] [[$inst getMaster] getName] [join $pins " "]] \t]
}
close $out
puts "figures: written to $::env(FIGURES_OUT)"
