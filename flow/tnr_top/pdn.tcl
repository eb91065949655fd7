# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine, from the placed partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_left [expr {[[[$block findInst u_ref0] getBBox] xMax] / double($dbu)}]
set spine_right [expr {[[[$block findInst u_ref1] getBBox] xMin] / double($dbu)}]

# Core grid
# Metal1 rails under the spine's rows and TopMetal1 straps over the spine,
# both below TopMetal2 straps that cross the whole die. The chip's grid feeds
# the TopMetal2 straps at the west and east die edges, so they run out to the
# boundary and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The TopMetal1 pairs are centred in the spine with at least 20 um free at
# either edge. Their stacked vias down to Metal1 would otherwise stand in
# the Metal3 and Metal5 tracks that enter the partitions' pins there.
set strap_pitch 45.6
set strap_sets [expr {int(($spine_right - $spine_left - 40.0 - $strap_pitch / 2) / $strap_pitch) + 1}]
set strap_span [expr {($strap_sets - 1) * $strap_pitch + $strap_pitch / 2}]
set first_strap [expr {($spine_left + $spine_right - $strap_span) / 2 - [$core xMin] / double($dbu)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset $first_strap -number_of_straps $strap_sets
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 50.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Each partition's supply pins are its own TopMetal1 straps, so only the vias
# down from the TopMetal2 straps above are added.
define_pdn_grid -name partitions -macro -cells tnr_ref -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Current-block SRAMs
# Upright, the SRAM's Metal4 supply pins run east to west, along Metal5
# rather than across it, so the spine's TopMetal1 straps that pass over each
# SRAM reach its pins through stacked vias.
define_pdn_grid -name srams -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}
