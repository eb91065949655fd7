# Per-reference enable on the released top

set start [clock seconds]
read_db $::env(ECO_EDIT_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "eco edit: [$block getName], [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# Queries on the released netlist
proc cell {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

# A flip-flop keeps its register's name with the suffix of its kind
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set suffix [string first "\$_" $name]
  if {$suffix > 0 && [$inst findITerm CLK] ne "NULL"} {
    dict lappend registers [string map {\\ {}} [string range $name 0 [expr {$suffix - 1}]]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "register $name is not one flip-flop"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The net behind a port's input buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $name does not drive one input buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  return [pin_net $buffer X]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# New cells and nets
# Every new cell is placed near its loads and legalized later, with every
# released cell locked.
set added {}
set touched [dict create]

# The database keeps the brackets of bus names escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_net {name} {
  return [odb::dbNet_create $::block [escaped $name]]
}

proc new_cell {name master x y connections} {
  set master_cell [$::db findMaster $master]
  if {$master_cell eq "NULL"} {
    error "no cell $master in the library"
  }
  set inst [odb::dbInst_create $::block $master_cell [escaped $name]]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    connect $inst $pin $net
  }
  lappend ::added $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Record the released cells and their places
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# List word 19 in the APB half's decode
# The listed-address term is the one cell that reads address bits 11 to 9,
# so its output is split and word 19 is ORed in.
set paddr {}
for {set bit 2} {$bit < 12} {incr bit} {
  dict set paddr $bit [port_net "apb_paddr\[$bit\]"]
}
set listed_cells {}
foreach iterm [[dict get $paddr 9] getITerms] {
  set inst [$iterm getInst]
  set inputs [input_nets $inst]
  if {[dict get $paddr 9] in $inputs && [dict get $paddr 10] in $inputs && [dict get $paddr 11] in $inputs} {
    lappend listed_cells $inst
  }
}
if {[llength $listed_cells] != 1} {
  error "[llength $listed_cells] cells read apb_paddr\[11:9\], one expected"
}
set listed_cell [lindex $listed_cells 0]
set listed_net [[$listed_cell findITerm Y] getNet]
puts "eco edit: APB decode at [$listed_cell getName], [[$listed_cell getMaster] getName], net [$listed_net getName]"
lassign [location $listed_cell] x y
set listed_before [new_net eco_apb_listed_before]
connect $listed_cell Y $listed_before
set apb_upper [new_net eco_apb_upper_zero]
new_cell eco_apb_upper sg13g2_nor4_1 $x $y [list A [dict get $paddr 11] B [dict get $paddr 10] C [dict get $paddr 9] \
  D [dict get $paddr 8] Y $apb_upper]
set apb_middle [new_net eco_apb_middle_zero]
new_cell eco_apb_middle sg13g2_nor3_1 $x $y [list A [dict get $paddr 7] B [dict get $paddr 5] C [dict get $paddr 4] \
  Y $apb_middle]
set apb_lower [new_net eco_apb_lower_one]
new_cell eco_apb_lower sg13g2_and3_1 $x $y [list A [dict get $paddr 6] B [dict get $paddr 3] C [dict get $paddr 2] \
  X $apb_lower]
set apb_word [new_net eco_apb_word19]
new_cell eco_apb_word19_gate sg13g2_and3_1 $x $y [list A $apb_upper B $apb_middle C $apb_lower X $apb_word]
new_cell eco_apb_listed sg13g2_or2_1 $x $y [list A $listed_before B $apb_word X $listed_net]

# Decode word 19 of the held address in the clk domain
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set address $bit [pin_net [register "u_regs.held_address\[$bit\]"] Q]
}
set own_gate [cell u_regs.u_register_file.u_own_weight.u_gate.u_cell]
lassign [location $own_gate] x y
set upper [new_net eco_address_upper_zero]
new_cell eco_address_upper sg13g2_nor4_1 $x $y [list A [dict get $address 9] B [dict get $address 8] \
  C [dict get $address 7] D [dict get $address 6] Y $upper]
set middle [new_net eco_address_middle_zero]
new_cell eco_address_middle sg13g2_nor3_1 $x $y [list A [dict get $address 5] B [dict get $address 3] \
  C [dict get $address 2] Y $middle]
set lower [new_net eco_address_lower_one]
new_cell eco_address_lower sg13g2_and3_1 $x $y [list A [dict get $address 4] B [dict get $address 1] \
  C [dict get $address 0] X $lower]
set word [new_net eco_address_word19]
new_cell eco_address_word19_gate sg13g2_and3_1 $x $y [list A $upper B $middle C $lower X $word]

# The write enable is the input that the clock gates of OWN_WEIGHT and
# CLIP_LEVEL share
set clip_gate [cell u_regs.u_register_file.u_clip_level.u_gate.u_cell]
set shared {}
foreach net [input_nets [[driver [pin_net $own_gate GATE]] getInst]] {
  if {$net in [input_nets [[driver [pin_net $clip_gate GATE]] getInst]]} {
    lappend shared $net
  }
}
if {[llength $shared] != 1} {
  error "the register clock gates share [llength $shared] enable inputs, one expected"
}
set write_enable [lindex $shared 0]
puts "eco edit: register write enable [$write_enable getName]"
set enable_write [new_net eco_enable_write]
new_cell eco_enable_write_gate sg13g2_and2_1 $x $y [list A $write_enable B $word X $enable_write]

# Clock gate of REFERENCE_ENABLE, on the leaf of the OWN_WEIGHT gate
set enable_clock [new_net u_regs.u_register_file.u_reference_enable.gated_clk]
set enable_gate [new_cell u_regs.u_register_file.u_reference_enable.u_gate.u_cell sg13g2_slgcp_1 $x $y \
  [list CLK [pin_net $own_gate CLK] SCE [pin_net $own_gate SCE] GATE $enable_write GCLK $enable_clock]]

# Register bits, reset to 1, and their read-back
# As synthesis does, each bit is held inverted in a flip-flop that resets
# to 0.
set own_bit [register "u_regs.u_register_file.u_own_weight.value\[0\]"]
set register_reset [pin_net $own_bit RESET_B]
set scan_enable [pin_net $own_bit SCE]
set enable_values {}
set enable_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  lassign [location $own_bit] x y
  set data [pin_net [register "u_regs.held_write_data\[$bit\]"] Q]
  set data_inverted [new_net eco_enable_data_$bit]
  new_cell eco_enable_data_inverter_$bit sg13g2_inv_1 $x $y [list A $data Y $data_inverted]
  set stored [new_net eco_enable_stored_$bit]
  set flop [new_cell "u_regs.u_register_file.u_reference_enable.value\[$bit\]\$_DFF_PN1_" sg13g2_sdfrbpq_1 $x $y \
    [list D $data_inverted CLK $enable_clock RESET_B $register_reset SCE $scan_enable Q $stored]]
  lappend enable_flops $flop
  set value [new_net "u_regs.u_register_file.reference_enable\[$bit\]"]
  new_cell eco_enable_value_$bit sg13g2_inv_1 $x $y [list A $stored Y $value]
  lappend enable_values $value

  set read_flop [register "u_regs.u_register_file.read_data\[$bit\]"]
  lassign [location $read_flop] x y
  set read_value [new_net eco_read_value_$bit]
  new_cell eco_read_value_gate_$bit sg13g2_a21o_1 $x $y [list A1 $word A2 $value B1 [pin_net $read_flop D] X $read_value]
  connect $read_flop D $read_value
}

# Working copy, clocked by a new leaf beside the one of OWN_WEIGHT's copy
set copy_bit [register "u_frame.frame_own_weight\[0\]"]
set copy_leaf [[driver [pin_net $copy_bit CLK]] getInst]
lassign [location $copy_leaf] x y
set copy_clock [new_net eco_copy_clock]
set copy_buffer [new_cell eco_copy_clock_buffer [[$copy_leaf getMaster] getName] $x $y \
  [list A [pin_net $copy_leaf A] X $copy_clock]]
set copy_tie [new_net eco_copy_reset_off]
new_cell eco_copy_tie sg13g2_tiehi $x $y [list L_HI $copy_tie]
set copy_flops {}
set masks {}
for {set bit 0} {$bit < 4} {incr bit} {
  set mask [new_net "u_frame.frame_reference_enable\[$bit\]"]
  lappend copy_flops [new_cell "u_frame.frame_reference_enable\[$bit\]\$_DFF_P_" sg13g2_sdfrbpq_1 $x $y \
    [list D [lindex $enable_values $bit] CLK $copy_clock RESET_B $copy_tie SCE $scan_enable Q $mask]]
  lappend masks $mask
}

# Scan: the eight new flip-flops join the chain just ahead of OWN_WEIGHT's
# bit 0
set scan_net [pin_net $own_bit SCD]
foreach flop [concat $enable_flops $copy_flops] {
  connect $flop SCD $scan_net
  set scan_net [pin_net $flop Q]
}
connect $own_bit SCD $scan_net
puts "eco edit: scan chain lengthened by [llength [concat $enable_flops $copy_flops]] ahead of [$own_bit getName]"

# Split a set of cells in two along its longer side until each part has
# at most the given number
proc clusters {insts size} {
  if {[llength $insts] <= $size} {
    return [list $insts]
  }
  set xs [lmap inst $insts {lindex [location $inst] 0}]
  set ys [lmap inst $insts {lindex [location $inst] 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -real -command [list compare_location $axis] $insts]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]]
}

proc compare_location {axis a b} {
  set delta [expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]}]
  return [expr {$delta < 0 ? -1 : ($delta > 0 ? 1 : [string compare [$a getName] [$b getName]])}]
}

# Mask the result registers of each partition
# Each register gets an AND gate in front of its D pin, and each mask bit
# drives its 44 gates through a root buffer and one leaf buffer for every
# eight gates.
set fields {y 18 c 18 w 8}
for {set part 0} {$part < 4} {incr part} {
  set gates {}
  foreach {field width} $fields {
    for {set bit [expr {$part * $width}]} {$bit < ($part + 1) * $width} {incr bit} {
      set flop [register "u_filter.u_sum.result_$field\[$bit\]"]
      lassign [location $flop] x y
      set masked [new_net eco_mask_${field}_$bit]
      lappend gates [new_cell eco_mask_gate_${field}_$bit sg13g2_and2_1 $x $y [list A [pin_net $flop D] X $masked]]
      connect $flop D $masked
    }
  }
  set leaves {}
  set index 0
  foreach group [clusters $gates 8] {
    set leaf_net [new_net eco_mask_${part}_leaf_$index]
    lassign [centre $group] x y
    set leaf [new_cell eco_mask_${part}_leaf_buffer_$index sg13g2_buf_2 $x $y [list X $leaf_net]]
    foreach gate $group {
      connect $gate B $leaf_net
    }
    lappend leaves $leaf
    incr index
  }
  set root_net [new_net eco_mask_${part}_root]
  lassign [centre $leaves] x y
  new_cell eco_mask_${part}_root_buffer sg13g2_buf_4 $x $y [list A [lindex $masks $part] X $root_net]
  foreach leaf $leaves {
    connect $leaf A $root_net
  }
  puts "eco edit: mask of u_ref$part drives [llength $gates] gates through [llength $leaves] leaf buffers"
}

# Supplies of the new cells
global_connect

# Legalize the new cells with every released cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [dict get $released $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "legalization moved [llength $moved] released cells, such as [lrange $moved 0 4]"
}
check_placement

# Route the new nets and those whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco edit: routing [dict size $touched] nets, $rerouted of them with released wires"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_WORK)/edit_drc.rpt -verbose 1

# Changes by kind
set counts [dict create]
foreach inst $added {
  dict incr counts [[$inst getMaster] getName]
}
puts "eco edit: summary"
puts "eco edit:   cells added    [llength $added]"
foreach master [lsort [dict keys $counts]] {
  puts [format "eco edit:     %-18s %4d" $master [dict get $counts $master]]
}
puts "eco edit:   nets routed    [dict size $touched]"
write_db $::env(ECO_EDIT_OUT)
puts "eco edit:   run time       [expr {[clock seconds] - $start}] s"
