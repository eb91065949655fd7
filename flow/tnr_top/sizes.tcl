# Top floorplan sizes

# Spine width
# The spine holds every standard cell of the top beside its two SRAMs, at
# 56% of what its rows leave free at global placement. From the global
# placement of the Release 2.0 netlist in a 624.00 um spine (make place and
# make top-report):
#   cells at global placement   A = 544,817 um2
#   rows beside the SRAMs, their halos and pin keep-outs
#                               R(S) = 2007.18 S - 228,527 um2 (1,023,953 at 624.00 um)
#   S = (A / 0.56 + 228,527) / 2007.18 = 598.5 um, or 1,247 sites of 0.48 um
# Release 2.1 adds 31 spare islands of 274 um2 (27 on the grid and four at
# the units where late changes land), 8,494 um2 in all, so
#   S = ((A + 8,494) / 0.56 + 228,527) / 2007.18 = 606.1 um, or 1,263 sites
# Release 3.0's clock gates take the enable multiplexers out of the top's
# wide registers. Its placement in the 606.24 um spine held A = 542,604 um2
# with the spares, 54.90% of the rows, so to hold Release 2.1's 55.88%
#   S = (542,604 / 0.5588 + 228,527) / 2007.18 = 597.6 um, or 1,245 sites
# Release 4.0's tag FIFO of 44 bursts, the current-block read registers, the
# normalization's product stage and the repair at 6.667 ns took A to
# 559,922 um2 in the 597.60 um spine, 57.7% of the rows, so for 56%
#   S = (559,922 / 0.56 + 228,527) / 2007.18 = 612.0 um, or 1,275 sites
# Every other coordinate of the top follows from this width and the
# partition's outline.
set ::spine_width 612.00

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
