# Top port sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Spine and west channel, from the placed partitions
set upper_left [[$block findInst u_ref0] getBBox]
set upper_right [[$block findInst u_ref1] getBBox]
set lower_left [[$block findInst u_ref2] getBBox]
set spine_left [expr {[$upper_left xMax] / double($dbu)}]
set spine_right [expr {[$upper_right xMin] / double($dbu)}]
set channel_bottom [expr {[$lower_left yMax] / double($dbu)}]
set channel_top [expr {[$upper_left yMin] / double($dbu)}]
puts [format "Spine %.2f to %.2f um, west channel %.2f to %.2f um" $spine_left $spine_right $channel_bottom $channel_top]

# Core clock at the north end of the spine
set centre_x [expr {round(($spine_left + $spine_right) / 2 / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal4 -location [list $centre_x [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary

# AXI masters and the core reset, north edge over the spine
set north [get_ports {rd_* wr_* rst_n}]
set_io_pin_constraint -pin_names $north -region top:$spine_left-$spine_right

# Vector stream, APB, its clock and reset, and the interrupt, west edge in the
# channel between u_ref0 and u_ref2
set west [get_ports {vec_* apb_* irq}]
set_io_pin_constraint -pin_names $west -region left:$channel_bottom-$channel_top

# Test ports, south edge under the spine
set south [get_ports {scan_* test_mode}]
set_io_pin_constraint -pin_names $south -region bottom:$spine_left-$spine_right
