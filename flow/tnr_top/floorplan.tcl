# Top floorplan: partitions, SRAMs and rows

source [file join [file dirname [file normalize [info script]]] sizes.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of an instance's signal pins, in microns
proc ::pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
}

# Partitions
# u_ref0 stands as drawn with its ports on its east edge, south end. The
# others are mirrored so that every port edge faces the spine and every port
# group lies next to the channel, at the centre band.
set upper_y [snap [expr {$::edge_margin + $::partition_height + $::channel}] 0.42]
set right_x [snap [expr {$::die_width - $::edge_margin - $::partition_width}] 0.48]
set placements [list \
  u_ref0 R0 $::edge_margin $upper_y \
  u_ref1 MY $right_x $upper_y \
  u_ref2 MX $::edge_margin $::edge_margin \
  u_ref3 R180 $right_x $::edge_margin]
foreach {name orient x y} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [pin_centre $inst] pin_x pin_y
  puts [format "%s %s at (%.2f, %.2f), ports centred at (%.2f, %.2f)" $name $orient $x $y $pin_x $pin_y]
  if {abs($pin_x - $::centre_x) > $::partition_width / 2 + $::partition_gap + $::spine_width / 2} {
    error "$name: its ports do not face the spine"
  }
  if {abs($pin_y - $::centre_y) > $::partition_height / 2} {
    error "$name: its ports lie away from the centre band"
  }
}

# Current-block SRAMs
# Both stand upright beside the centre line with their pin edge towards it:
# the first half north of the centre band and west of the line, the second
# south of the band, mirrored to the east of the line. Their read registers
# then sit in front of the pins, and the columns beside them stay wide.
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    lappend srams [$inst getName] $inst
  }
}
set srams [lsort -stride 2 -index 0 $srams]
if {[llength $srams] != 4} {
  error "expected the two current-block SRAMs, found [expr {[llength $srams] / 2}]"
}
lassign $srams north_name north south_name south
set sram_master [$north getMaster]
set sram_width [expr {[$sram_master getHeight] / double($dbu)}]
set sram_height [expr {[$sram_master getWidth] / double($dbu)}]

set north_x [snap [expr {$::centre_x - $::sram_halo - $sram_width}] 0.48]
set north_y [snap [expr {$::centre_y + $::band_height / 2}] 0.42]
set south_x [snap [expr {$::centre_x + $::sram_halo}] 0.48]
set south_y [snap [expr {$::centre_y - $::band_height / 2 - $sram_height}] 0.42]
foreach {name inst orient x y side} [list \
  $north_name $north R90 $north_x $north_y east \
  $south_name $south MXR90 $south_x $south_y west] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lassign [pin_centre $inst] pin_x pin_y
  set box [$inst getBBox]
  set mid_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set facing [expr {$pin_x > $mid_x ? "east" : "west"}]
  puts [format "%s %s at (%.2f, %.2f), pins on its %s edge" $name $orient $x $y $facing]
  if {$facing ne $side} {
    error "$name: its pins face $facing, away from the centre line"
  }

  # Keep cells a further 20 um off the pin edge
  # The Metal2 pins stand 0.51 um apart, and the halo beside them is also
  # the way for the wires that run along the SRAM. With cells at the halo's
  # edge, the router left spacing faults at the pins. A 10 um keep-out
  # closed them in the 750 um spine, but in the 624 um spine, with its
  # cells packed closer, the same three faults came back.
  set pin_keepout 20.16
  if {$side eq "east"} {
    set keep_left [expr {[$box xMax] + round(($::sram_halo) * $dbu)}]
  } else {
    set keep_left [expr {[$box xMin] - round(($::sram_halo + $pin_keepout) * $dbu)}]
  }
  odb::dbBlockage_create $block $keep_left [$box yMin] [expr {$keep_left + round($pin_keepout * $dbu)}] [$box yMax]
}

# Rows
# Rows run only across the spine, so that no cell lands in the channels, the
# edge margins or the gaps beside the partitions. Then they are cut around
# the SRAMs with their halo.
set row_left [expr {round($::spine_left * $dbu)}]
set row_right [expr {round($::spine_right * $dbu)}]
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  set count [expr {($row_right - $row_left) / $site_width}]
  odb::dbRow_create $block $name $site $row_left $row_y $orient HORIZONTAL $count $site_width
}
cut_rows -halo_width_x $::sram_halo -halo_width_y $::sram_halo
