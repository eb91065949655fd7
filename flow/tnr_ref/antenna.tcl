# Diodes at the partition's far-reaching inputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]

# Put a diode beside each input pin whose nearest gate lies over 100 um away
# The wire from such a pin can run hundreds of microns on the pin's own
# layer before it climbs to its gate. The view counts the gate from the
# pin's layer, and the top can join a gate of its own there, so that wire
# must carry a diode from the pin on. A gate of 0.18 um2 takes about 180 um
# of 0.2 um wire at the limit of 200, and 100 um leaves the rest to the top.
set reach 100.0
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # Find the nearest gate on the net
  set nearest Inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  if {$nearest eq "Inf" || $nearest <= $reach} continue

  # Place it in the row at the pin, inside the core edge that the pin faces
  set x [expr {min(max($pin_x, [$core xMin] / double($dbu)), [$core xMax] / double($dbu) - 1.44)}]
  set y [expr {min(max($pin_y, [$core yMin] / double($dbu)), [$core yMax] / double($dbu) - 3.78)}]
  set inst [odb::dbInst_create $block $diode "pin_diode_$count"]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED

  # Open a net kept from repair, such as the reset's, for the diode alone
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  incr count
}
puts "Partition input pin diodes: $count"

# Supplies and legal places of the new cells
global_connect
detailed_placement
