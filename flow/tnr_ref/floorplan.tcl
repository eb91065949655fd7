# Partition floorplan: ports, SRAMs and scan flip-flops

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Ports
#
# Every port lies on the east edge, from its south end upwards, which is next
# to the top's centre band in all four placements. The clock comes first,
# then the results and the pixel inputs. Buses run bit by bit on Metal3, on
# every other track.
set groups {
  clk rst_n res_valid res_y res_c res_w pix_run pix_start pix_slot pix_last_row
  pix_y stat_slot_full cfg_valid cfg_addr cfg_data fill_credit fill_valid fill_first
  fill_last fill_offset fill_row fill_slot fill_shift fill_frac fill_data
  scan_en test_mode scan_in scan_out
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  set rank [lsearch -exact $groups $base]
  if {$rank < 0} {
    utl::error FLW 801 "Port $name belongs to no group of the pin order."
  }
  lappend ports [list $rank $bit $name]
}
set ports [lsort -integer -index 0 [lsort -integer -index 1 $ports]]

set track 0.42
set slot [expr {2 * $track}]
set y [expr {ceil(($core_bottom + $slot) / $track) * $track}]
set x [expr {$die_right - 0.5}]
foreach port $ports {
  set name [lindex $port 2]
  place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2}
  # Leave a free slot beside the clock pin
  set y [expr {$y + ($name eq "clk" ? 2 * $slot : $slot)}]
}
utl::info FLW 802 "Placed [llength $ports] ports on the east edge up to y = [format %.2f $y] um."

# SRAMs
#
# The four banks lie along the west side in two facing pairs. Banks 0 and 1
# (even rows) form the north pair, banks 2 and 3 the south pair. In each
# pair the upper SRAM is upright with its pins facing south and the lower
# one is mirrored to face north, across a 70 um channel for the read and
# write-data registers.
set channel $::env(SRAM_CHANNEL)
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(\d+)} [$inst getName] -> bank]} {
    utl::error FLW 803 "SRAM [$inst getName] has no bank number in its name."
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
  utl::error FLW 804 "Expected SRAM banks 0 to 3, found [lsort [dict keys $banks]]."
}
set height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set north_upper [expr {$core_top - $height}]
set north_lower [expr {$north_upper - $channel - $height}]
set south_lower $core_bottom
set south_upper [expr {$south_lower + $height + $channel}]
foreach {bank y orientation} [list 0 $north_upper R0 1 $north_lower MX 2 $south_upper R0 3 $south_lower MX] {
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Routing room beside the SRAM ends
#
# The nets between a channel and the logic band pass the east end of the
# SRAM between them, through the rows beside it. Cells there are kept at 40%
# density, from the far side of the channel to the band, so that global
# routing has the tracks for about 160 nets a channel.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set end_width $::env(SRAM_END_WIDTH)
foreach {inner_bank outer_bank} {1 0 2 3} {
  set inner [[dict get $banks $inner_bank] getBBox]
  set outer [[dict get $banks $outer_bank] getBBox]
  set x_low [expr {[$inner xMax] + round($halo_x * $dbu)}]
  set x_high [expr {$x_low + round($end_width * $dbu)}]
  if {[$inner yMin] > [$outer yMin]} {
    set y_low [$outer yMax]
    set y_high [expr {[$inner yMax] + round($halo_y * $dbu)}]
  } else {
    set y_low [expr {[$inner yMin] - round($halo_y * $dbu)}]
    set y_high [$outer yMin]
  }
  set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  $blockage setMaxDensity $::env(SRAM_END_DENSITY)
}

# Scan flip-flops
source $::env(SCAN_SWAP_TCL)

# Registers at the SRAM pins
#
# The read data, write data, address and enable registers of each bank are
# kept in the half of the channel in front of its pins. Left free, the placer
# pulls them 200 um and more into the logic band, towards their fan-out, and
# the read data then reach their registers late and with slow edges. The
# fences are found from the netlist: every flip-flop on a signal net of the
# bank's SRAM.
foreach bank {0 1 2 3} {
  set inst [dict get $banks $bank]
  set box [$inst getBBox]
  set reach [expr {round($channel / 2.0 * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set y_low [expr {[$box yMin] - $reach}]
    set y_high [$box yMin]
  } else {
    set y_low [$box yMax]
    set y_high [expr {[$box yMax] + $reach}]
  }
  set region [odb::dbRegion_create $block sram_registers_$bank]
  odb::dbBox_create $region [$box xMin] $y_low [$box xMax] $y_high
  set group [odb::dbGroup_create $region sram_registers_$bank]

  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} continue
    foreach other [$net getITerms] {
      set register [$other getInst]
      set master [$register getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        dict set registers [$register getName] $register
      }
    }
  }
  foreach register [dict values $registers] {
    $group addInst $register
  }
  utl::info FLW 805 "Fenced [dict size $registers] registers of bank $bank in front of its SRAM pins."
}
