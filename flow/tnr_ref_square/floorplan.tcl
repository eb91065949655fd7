# Square partition floorplan: ports, SRAMs and scan flip-flops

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
# The four banks fill the north-west of the core in two facing pairs, banks
# 0 and 1 (even rows) and banks 2 and 3, with a 70 um channel between the
# two SRAMs of a pair for the read and write-data registers. The logic takes
# the band to the south, next to the ports, and the column to the east.
#
# The pairs are stacked: they lie one above the other along the west side,
# banks 0 and 1 to the north. In each pair the upper SRAM is upright with its
# pins facing south and the lower one mirrored to face north, as in the
# standard outline. Each channel reaches the logic past the SRAMs' east ends.
# The outline's trial also laid the pairs out turned by a quarter, side by
# side; that arrangement is no setting of this flow, and the layouts of
# commit f0273f7 rebuild it with SRAM_ARRANGEMENT=upright.
set channel $::env(SRAM_CHANNEL)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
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
set master [[dict get $banks 0] getMaster]
set depth [expr {[$master getHeight] / double($dbu)}]

set arrangement $::env(SRAM_ARRANGEMENT)
if {$arrangement ne "stacked"} {
  utl::error FLW 807 "SRAM_ARRANGEMENT must be stacked, not $arrangement."
}
# The pairs stand back to back across one halo, as no pin faces the gap
set pair_step [expr {2 * $depth + $channel + $halo_y}]
set places {}
foreach {upper lower} {0 1 2 3} pair {0 1} {
  set upper_y [expr {$core_top - $depth - $pair * $pair_step}]
  set lower_y [expr {$upper_y - $channel - $depth}]
  lappend places $upper $core_left $upper_y R0 south $lower $core_left $lower_y MX north
}

# Side of an instance's signal pins
proc ::pin_side {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$inst getBBox]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  lindex [lsort -real -stride 2 -index 1 $gaps] 0
}

set sides {}
foreach {bank x y orientation side} $places {
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set facing [pin_side $inst]
  if {$facing ne $side} {
    utl::error FLW 808 "Bank $bank ($orientation) has its pins to the $facing, not the $side."
  }
  dict set sides $bank $side
}
utl::info FLW 809 "Placed the SRAMs $arrangement in the north-west of the core."

# Routing room beside the SRAM ends
#
# The nets between a channel and the logic pass the east ends of the SRAMs,
# through the rows of the east column. Cells there are kept at 40% density,
# from the north channel down to the logic band, so that global routing has
# the tracks for about 160 nets a channel.
set north [[dict get $banks 0] getBBox]
set south [[dict get $banks 3] getBBox]
set x_low [expr {[$north xMax] + round($halo_x * $dbu)}]
set x_high [expr {$x_low + round($::env(SRAM_END_WIDTH) * $dbu)}]
set blockage [odb::dbBlockage_create $block $x_low [$south yMin] $x_high [$north yMin]]
$blockage setMaxDensity $::env(SRAM_END_DENSITY)

# Scan flip-flops
source $::env(SCAN_SWAP_TCL)

# Registers at the SRAM pins
#
# The read data, write data, address and enable registers of each bank are
# kept in the half of the channel in front of its pins. Left free, the placer
# pulls them far into the logic, towards their fan-out, and the read data
# then reach their registers late and with slow edges. The fences are found
# from the netlist: every flip-flop on a signal net of the bank's SRAM.
foreach bank {0 1 2 3} {
  set inst [dict get $banks $bank]
  set box [$inst getBBox]
  set reach [expr {round($channel / 2.0 * $dbu)}]
  switch [dict get $sides $bank] {
    south {set fence [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]}
    north {set fence [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]}
    east {set fence [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]}
    west {set fence [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]}
  }
  set region [odb::dbRegion_create $block sram_registers_$bank]
  odb::dbBox_create $region {*}$fence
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
