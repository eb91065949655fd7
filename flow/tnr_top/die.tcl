# Die and core from the floorplan sizes

source [file join [file dirname [file normalize [info script]]] sizes.tcl]

set ::env(DIE_AREA) [list 0 0 $::die_width $::die_height]
set ::env(CORE_AREA) $::core_box
puts "Top die $::die_width x $::die_height um, spine $::spine_left to $::spine_right um"
