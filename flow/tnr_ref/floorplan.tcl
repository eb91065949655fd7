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

# Scan flip-flops
source $::env(SCAN_SWAP_TCL)
