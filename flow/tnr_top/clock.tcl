# Top clock structure

source [file join [file dirname [file normalize [info script]]] sizes.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8

# New buffer NAME_buffer driving the net NAME
# The buffer keeps its place in later steps. Its name differs from the
# net's, since a parasitics file that gives both one name loses the net.
proc ::clock_buffer {cell location name args} {
  set inst [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell $cell -location $location \
    -buffer_name $name -net_name $name {*}$args]]]
  $inst rename ${name}_buffer
  [[$inst findITerm X] getNet] rename $name
  set_dont_touch [get_cells ${name}_buffer]
  return ${name}_buffer
}

# Middle of an instance pin, in microns
proc ::pin_middle {inst pin} {
  set box [[[[ord::get_db_block] findInst $inst] findITerm $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Hub at the centre of the spine
set port_net [get_nets -of_objects [get_ports clk]]
set hub_x [snap $::centre_x 0.48]
set hub_y [snap $::centre_y 0.42]
clock_buffer $trunk_cell [list $hub_x $hub_y] clk_hub -net $port_net

# Trunk from the north edge down the spine
# Buffers stand at most 250 um apart, 40 um east of the centre line, clear of
# the north SRAM's pin edge and its read registers. They go in from the hub
# upwards, so that each one lands right behind the port.
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set trunk_x [snap [expr {$hub_x + 40.0}] 0.48]
set spans [expr {int(ceil(($die_top - $hub_y) / 250.0))}]
for {set index 1} {$index < $spans} {incr index} {
  set y [snap [expr {$hub_y + $index * ($die_top - $hub_y) / $spans}] 0.42]
  clock_buffer $trunk_cell [list $trunk_x $y] clk_trunk_$index -net $port_net
}
puts "Clock trunk: [expr {$spans - 1}] buffers from the north edge to the hub at ($hub_x, $hub_y)"

# Partition taps
# One tap on each side of the spine drives the two clock pins there, which
# sit at the inner ends of the partitions' port edges.
set macro_taps {}
foreach {side names} {west {u_ref0 u_ref2} east {u_ref1 u_ref3}} {
  set ys [lmap name $names {lindex [pin_middle $name clk] 1}]
  set x [expr {$side eq "west" ? $::spine_left + 5.0 : $::spine_right - 10.0}]
  set y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  set pins [get_pins [lmap name $names {string cat $name /clk}]]
  lappend macro_taps [clock_buffer $tap_cell [list [snap $x 0.48] [snap $y 0.42]] clk_${side}_partitions \
    -load_pins $pins]
}

# SRAM taps
# Each current-block SRAM gets a tap in front of its clock pins, so that its
# edge can be set ahead of the flip-flops that drive it. The tap stands 30 um
# out, behind the read registers, which crowd the pin edge.
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  lassign [pin_middle $name A_CLK] x y
  set side [expr {$x > [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}] ? 1 : -1}]
  set tap_name clk_sram_[string map {. _} [string range $name 0 [string first .u_macro $name]-1]]
  lappend macro_taps [clock_buffer $tap_cell [list [snap [expr {$x + 30.0 * $side}] 0.48] [snap $y 0.42]] $tap_name \
    -load_pins [get_pins [list $name/A_CLK $name/B_CLK]]]
}

# Root of the top's own tree, beside the hub
set top_sinks {}
foreach pin [get_pins -of_objects [get_nets clk_hub] -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $macro_taps} {
    lappend top_sinks $pin
  }
}
clock_buffer $trunk_cell [list [snap [expr {$hub_x + 12.0}] 0.48] $hub_y] clk_top -load_pins $top_sinks
puts "Top tree root drives [llength $top_sinks] clock pins"

# APB clock root at the mouth of the west channel
set apb_y [expr {[[[$block findBTerm apb_clk] getBBox] yMin] / double($dbu)}]
clock_buffer $tap_cell [list [snap [expr {$::spine_left + 5.0}] 0.48] [snap $apb_y 0.42]] apb_clk_root \
  -net [get_nets -of_objects [get_ports apb_clk]]

# Gated branches
# Their trees are built ahead of the main ones, with the same options, so
# that the main trees see the delay behind each gate and balance it.
set gated_nets {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend gated_nets [[$output getNet] getName]
  }
}
puts "Clock gates: [llength $gated_nets]"
set options $::env(CTS_ARGS)
dict set options -clk_nets $gated_nets
clock_tree_synthesis {*}$options
