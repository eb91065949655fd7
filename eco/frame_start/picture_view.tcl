# View of the routed nets: cell outlines and every wire layer, with the
# routed nets and the spare cells on them highlighted

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight the routed nets and the spare cells on them
set block [ord::get_db_block]
set channel [open $::env(PICTURE_NETS)]
set names [lmap line [split [string trim [read $channel]] \n] {lindex [split $line \t] 0}]
close $channel
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
set spares 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  gui::highlight_net [$net getName] 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 1
      incr spares
    }
    if {[[$inst getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
if {$x_max < $x_min} {
  error "no routed net reaches a cell"
}
puts "picture: [llength $names] nets and $spares spare cell pins highlighted"

# Frame the nets' cell pins with a margin and keep the picture's height
set margin [ord::microns_to_dbu 20]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] \
  {ord::dbu_to_microns $value}]
set height [expr {[lindex $area 3] - [lindex $area 1]}]
save_image -area $area -resolution [expr {$height / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
puts "picture: [format {%.0f x %.0f} [expr {[lindex $area 2] - [lindex $area 0]}] $height] um in $::env(PICTURE_PNG)"
