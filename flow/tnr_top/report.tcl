# Placed top: utilization by region and boundary timing

# Design at the slow and fast corners, with the functional constraints
define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(TOP_RC_TCL)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc ::microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Regions of the spine, from the placed macros
# The spine runs between the partitions over the rows' full height. The
# centre band lies between the two SRAMs, and the north and south ends lie
# beyond them.
set rows_left 1e12
set rows_right 0
set rows_bottom 1e12
set rows_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_left [expr {min($rows_left, [$box xMin])}]
  set rows_right [expr {max($rows_right, [$box xMax])}]
  set rows_bottom [expr {min($rows_bottom, [$box yMin])}]
  set rows_top [expr {max($rows_top, [$box yMax])}]
}
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [$inst getBBox]
  }
}
set srams [lsort -command {apply {{a b} {expr {[$b yMin] - [$a yMin]}}}} $srams]
lassign $srams north_sram south_sram
set band_top [$north_sram yMin]
set band_bottom [$south_sram yMax]
set regions [list \
  north [list $rows_left [$north_sram yMax] $rows_right $rows_top] \
  north_columns [list $rows_left $band_top $rows_right [$north_sram yMax]] \
  centre_band [list $rows_left $band_bottom $rows_right $band_top] \
  south_columns [list $rows_left [$south_sram yMin] $rows_right $band_bottom] \
  south [list $rows_left $rows_bottom $rows_right [$south_sram yMin]] \
  spine [list $rows_left $rows_bottom $rows_right $rows_top]]

# Row area of each region, and the cell area whose centre lies in it
# Utilization counts placed standard cells over the rows left free of SRAMs
# and their halos, as the floorplan was sized.
proc ::overlap {box region} {
  lassign $region left bottom right top
  set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
  set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}
set row_boxes [lmap row [$block getRows] {$row getBBox}]
puts "Utilization by region"
puts [format "  %-14s %12s %12s %8s" region "rows um2" "cells um2" util]
dict for {name region} $regions {
  set row_area 0.0
  foreach box $row_boxes {
    set row_area [expr {$row_area + [overlap $box $region]}]
  }
  lassign $region left bottom right top
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set scale [expr {double($dbu) * $dbu}]
  puts [format "  %-14s %12.0f %12.0f %7.1f%%" $name [expr {$row_area / $scale}] \
    [expr {$cell_area / $scale}] [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]
}

# Timing summary over both corners
puts "\nTiming summary"
report_worst_slack -max -digits 3
report_tns -max -digits 2
report_worst_slack -min -digits 3
report_tns -min -digits 2

# Worst paths by group
puts "\nWorst setup paths at the slow corner"
report_checks -corner slow -path_delay max -format end -group_path_count 10

# Paths into and out of the partitions
set partitions [get_cells u_ref*]
puts "\nInto the partitions"
report_checks -corner slow -path_delay max -to $partitions -group_path_count 5 -format end
report_checks -corner slow -path_delay max -to $partitions -fields {fanout cap} -digits 3
puts "\nOut of the partitions"
report_checks -corner slow -path_delay max -from $partitions -group_path_count 5 -format end
report_checks -corner slow -path_delay max -from $partitions -digits 3

# Read data fan-out: from the read data port to the partitions' fill_data
puts "\nRead data fan-out"
report_checks -corner slow -path_delay max -through [get_pins u_ref*/fill_data*] -group_path_count 5 -format end
report_checks -corner slow -path_delay max -from [get_ports rd_rdata*] -group_path_count 5 -format end

# Result buses converging on the sum at the centre band
puts "\nResult convergence"
report_checks -corner slow -path_delay max -from [get_pins {u_ref*/res_y* u_ref*/res_c* u_ref*/res_w* u_ref*/res_valid}] -group_path_count 5 -format end
