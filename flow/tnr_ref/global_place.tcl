# Spare islands, scan chains and SRAM fences after global placement

source $::env(SPARE_CELLS_TCL)
source $::env(SCAN_STITCH_TCL)

# Release the fences in front of the SRAMs. They kept every other cell out
# of the channels too, so clock, hold and repair buffers would land behind
# the SRAMs and reach the pins the long way round. The registers stay where
# global placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {![string match sram_registers_* [$group getName]]} continue
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
utl::info FLW 806 "Released the SRAM fences: [llength [$block getRegions]] regions left."
