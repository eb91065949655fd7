# Congestion map of the top's global route

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Route again with the flow's layers and adjustments, which the DEF does not
# keep, so that the map has its data
source $::env(PICTURE_FASTROUTE)
global_route -allow_congestion
gui::show "source [file join [file dirname [info script]] congestion_view.tcl]" false
