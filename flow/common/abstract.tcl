# Timing and abstract views of a level, one corner a session

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set design [$block getName]

# Constraints and parasitics of the stage
if {$::env(VIEW_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(VIEW_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# Clock latency from the clock pin to the registers and the SRAM clock pins,
# which the top's tree balances against
if {[info exists ::env(VIEW_LATENCY)]} {
  set registers {}
  set macros {}
  set unreached {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    set macro [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      # The SRAMs' BIST clocks are tied off and see no edge
      if {![$macro isBlock]} {
        lappend unreached [get_full_name $pin]
      }
    } elseif {[$macro isBlock]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {[llength $unreached]} {
    error "[llength $unreached] register clock pins see no clock edge, such as [lrange $unreached 0 2]"
  }
  if {![llength $registers] || ![llength $macros]} {
    error "no clock arrival at the registers or at the SRAMs"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set channel [open $::env(VIEW_LATENCY) w]
  puts $channel "corner,registers,min_ns,mean_ns,max_ns,sram_pins,sram_min_ns,sram_max_ns"
  puts $channel [format "%s,%d,%.3f,%.3f,%.3f,%d,%.3f,%.3f" $::env(VIEW_CORNER) [llength $registers] \
    [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers] \
    [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  close $channel
}

# The model keeps the level's own tree delay, and the level above adds its source
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # Count each pin's gate area from the pin's own layer up. The abstract ties
  # it to the layer where the partition's route first reaches a gate, so the
  # top's antenna repair skipped top wires below that layer which a check of
  # the gate at the pin counts.
  set channel [open $::env(VIEW_LEF)]
  set abstract [read $channel]
  close $channel
  set tied [regsub -all -line {^(\s*ANTENNAGATEAREA [0-9.]+) LAYER \S+ ;$} $abstract {\1 ;} abstract]
  set channel [open $::env(VIEW_LEF) w]
  puts -nonewline $channel $abstract
  close $channel
  puts "Gate areas counted from the pin: $tied"
}

# Netlist with the supply connections
if {[info exists ::env(VIEW_NETLIST_SUPPLY)]} {
  write_verilog -include_pwr_gnd $::env(VIEW_NETLIST_SUPPLY)
}

# Pin order: each signal port with its edge, layer and place, from the south
if {[info exists ::env(VIEW_PINS)]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set gaps [list east [expr {[$die xMax] / double($dbu) - $x}] west [expr {$x - [$die xMin] / double($dbu)}] \
      north [expr {[$die yMax] / double($dbu) - $y}] south [expr {$y - [$die yMin] / double($dbu)}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend pins [list $y $x [$bterm getName] [string tolower [$bterm getIoType]] $edge $layer]
  }
  set channel [open $::env(VIEW_PINS) w]
  puts $channel "port,direction,edge,layer,x_um,y_um"
  foreach pin [lsort -real -index 0 [lsort -real -index 1 $pins]] {
    lassign $pin y x name direction edge layer
    puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
  }
  close $channel
}
