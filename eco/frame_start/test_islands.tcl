# Spare islands for the patch test

# A stand-in for the islands that the layout of Release 2.1 places, on a
# loaded design that has none: the same cells, names and tie nets, the
# flip-flops on irq's clock and reset. On a placed design the islands go on
# the points of ISLAND_POINTS (x y in um, one pair per island) without
# legalizing, which is enough for the patch to rank them by distance.
set block [ord::get_db_block]
set db [ord::get_db]

proc must_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# Find irq's register for the clock and reset of the spare flip-flops
set irq_register ""
foreach inst [$block getInsts] {
  if {[string match {u_regs.u_register_file.irq$*} [$inst getName]]} {
    set irq_register $inst
  }
}
if {$irq_register eq ""} {
  error "no irq register"
}
set clock [must_net $irq_register CLK]
set reset [must_net $irq_register RESET_B]
set scan_enable [[$block findBTerm scan_en] getNet]

set points $::env(ISLAND_POINTS)
set count [expr {[llength $points] / 2}]
set roles {
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 xor sg13g2_xor2_1
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1
  diode0 sg13g2_antennanp diode1 sg13g2_antennanp high sg13g2_tiehi low sg13g2_tielo
}
set placed [$irq_register isPlaced]
set units [$block getDbUnitsPerMicron]

for {set index 0} {$index < $count} {incr index} {
  set island [format %02d $index]
  set high [odb::dbNet_create $block spare_${island}_high]
  set low [odb::dbNet_create $block spare_${island}_low]

  # Create the cells, and place them on the island's point
  foreach {role master_name} $roles {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${island}_$role]
    if {$placed} {
      $inst setLocation [expr {round([lindex $points [expr {2 * $index}]] * $units)}] \
        [expr {round([lindex $points [expr {2 * $index + 1}]] * $units)}]
      $inst setPlacementStatus PLACED
    }
    dict set cells $role $inst
  }

  # Tie the inputs: NAND and OAI inputs high, all others low
  [[dict get $cells high] findITerm L_HI] connect $high
  [[dict get $cells low] findITerm L_LO] connect $low
  foreach role {mux nand0 nand1 nor0 nor1 aoi oai xor inv0 inv1 buf delay} {
    set inst [dict get $cells $role]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match nand* $role] || $role eq "oai"} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
  }

  # Put the flip-flops on irq's clock and reset, with D and the scan input low
  foreach role {flop0 flop1} {
    set inst [dict get $cells $role]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm RESET_B] connect $reset
    [$inst findITerm D] connect $low
    [$inst findITerm SCD] connect $low
    [$inst findITerm SCE] connect $scan_enable
  }
  puts "test islands: island $island with [expr {[llength $roles] / 2}] cells"
}
