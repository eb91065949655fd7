# Picture of the routed nets of the metal-only change

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
