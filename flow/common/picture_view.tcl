# View of the picture: cells, macros and the signal wires of the upper two
# routing layers, without fill and supply nets

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer {Metal1 Metal2 Metal3} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
