# View of the congestion map: the spine with its macros, 60 um either side

set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Spine between the partitions, found from their outlines
set centre [expr {([[$block getBBox] xMin] + [[$block getBBox] xMax]) / 2}]
set spine_left 0
set spine_right [[$block getBBox] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_ref* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $centre} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set left [expr {[ord::dbu_to_microns $spine_left] - 60}]
set right [expr {[ord::dbu_to_microns $spine_right] + 60}]
save_image -area [list $left 0 $right $height] -resolution [expr {$height / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
