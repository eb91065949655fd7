# View of the spare islands: cell outlines and macros, without wires, fill
# or supplies, the spare cells highlighted

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight every spare cell
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr count
  }
}
if {!$count} {
  error "no spare cell in the layout"
}
puts "picture: $count spare cells"
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
