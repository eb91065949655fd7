# Routing layers and partition pin protection

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir fastroute.tcl]
source [file join $flow_dir sizes.tcl]
set block [ord::get_db_block]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]

# Diode on a net, placed at a point in microns
proc ::add_diode {net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name "partition_diode_$::count"
  incr ::count
  set inst [odb::dbInst_create $block $::diode $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED

  # Open a net kept from repair, such as a reset tree's, for the diode alone
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
}

# Diodes beside the partitions' pins and the gates they drive
# Top wires into the partitions run for hundreds of microns on Metal4 and
# Metal5. Repairing them only after detailed routing left 14 nets open after
# five rounds, so each partition input, and each top gate that a partition
# output drives, gets a diode before global routing. The checks after
# routing then judge every such net with the partition's gate areas.
set ::count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_ref* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      add_diode $net [expr {$x < $::centre_x ? $::spine_left : $::spine_right - 1.44}] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        add_diode $net [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]
      }
    }
  }
}
puts "Partition pin diodes: $::count"

# Supplies and legal places of the new cells
global_connect
detailed_placement
