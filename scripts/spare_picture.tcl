# Picture of a level with its spare islands marked

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::show "source [file join [file dirname [info script]] spare_picture_view.tcl]" false
