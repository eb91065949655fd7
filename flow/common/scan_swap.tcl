# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flip-flop by its twin under the same name, on the same nets,
# with its scan enable on scan_en
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  $inst rename "${name}_unscanned"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Check that no flip-flop without a twin is left
set left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_d\[fl\]* $master_name] && ![string match sg13g2_dlygate* $master_name]} {
    utl::warn FLW 811 "[$inst getName] ($master_name) has no scan twin."
    incr left
  }
}
utl::info FLW 810 "Swapped $swapped flip-flops for their scan twins, $left left without one."
