# View of the new cells: cell outlines only, without wires, the new cells
# highlighted

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight the new cells and find the region around them
set block [ord::get_db_block]
set x_min 1e9
set y_min 1e9
set x_max 0
set y_max 0
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || [string match *reference_enable* $name]} {
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    incr count
  }
}
if {!$count} {
  error "no new cell in the layout"
}
puts "picture: $count new cells"
set margin [ord::microns_to_dbu 20]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] \
  {ord::dbu_to_microns $value}]
set height [expr {[lindex $area 3] - [lindex $area 1]}]
save_image -area $area -resolution [expr {$height / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
