# Top floorplan sizes

# Spine width, derived with the outline in the level's settings
set ::spine_width $::env(SPINE_WIDTH)

# Margins
# Partitions sit one edge margin from the die edge, the upper and lower pairs
# one channel apart, and each leaves a gap free of rows beside the spine so
# that the top's wires can reach its port edge. The gap is two 10 um
# columns: the nets that the upper and lower partitions share run up and
# down it between their pins, and one column left Metal2 overflowing there.
# The channel is 95 horizontal tracks, the most under the specification's
# 40 um.
set ::edge_margin 20.16
set ::channel 39.90
set ::partition_gap 20.16

# Centre band between the two SRAMs, and the SRAM halo
set ::band_height 260.4
set ::sram_halo 10.08

# Site grid: rows are 3.78 um tall, and every horizontal layer's tracks are
# 0.42 um apart, so y snaps to 0.42 and x to the 0.48 um site.
proc ::snap {value step} {
  format %.2f [expr {round($value / $step) * $step}]
}

# Partition size, from its view
set block [ord::get_db_block]
set ::partition_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match u_ref* [$inst getName]]} {
    set ::partition_master $master
    break
  }
}
if {$::partition_master eq ""} {
  error "no partition instance u_ref* found in the netlist"
}
set dbu [$block getDbUnitsPerMicron]
set ::partition_width [expr {[$::partition_master getWidth] / double($dbu)}]
set ::partition_height [expr {[$::partition_master getHeight] / double($dbu)}]

# Die and core
# Across: two edge margins, two partitions, two gaps and the spine; up: two
# edge margins, two partitions and the channel. With the partition's
# 1,018.08 x 971.46 um outline that is
#   2 x (20.16 + 1,018.08 + 20.16) + 597.60 = 2,714.40 um
#   2 x (20.16 + 971.46) + 39.90 = 2,023.14 um
# which is 5,491,611 um2.
# The core reaches close to the die edge, so that the spine's rows run the
# full height; its margins are whole sites and rows.
set ::core_margin_x 10.08
set ::core_margin_y 7.56
set ::die_width [snap [expr {2 * ($::edge_margin + $::partition_width + $::partition_gap) + $::spine_width}] 0.48]
set ::die_height [snap [expr {2 * ($::edge_margin + $::partition_height) + $::channel}] 0.42]
set ::core_box [list $::core_margin_x $::core_margin_y \
  [format %.2f [expr {$::die_width - $::core_margin_x}]] [format %.2f [expr {$::die_height - $::core_margin_y}]]]

# Spine and its centre lines
set ::spine_left [snap [expr {$::edge_margin + $::partition_width + $::partition_gap}] 0.48]
set ::spine_right [format %.2f [expr {$::spine_left + $::spine_width}]]
set ::centre_x [expr {($::spine_left + $::spine_right) / 2}]
set ::centre_y [expr {$::die_height / 2}]
