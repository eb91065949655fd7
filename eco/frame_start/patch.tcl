# Frame start interrupt on spare cells

# The design must be loaded and linked with the slow corner's Liberty read,
# since the nets that the change joins are found by their logic.
set block [ord::get_db_block]
set prefix "frame_start_patch:"

proc is_null {object} {
  expr {$object eq "" || $object eq "NULL"}
}

proc patch_error {message} {
  puts "$::prefix error: $message"
  error $message
}

# Registers keep their RTL names, with a suffix that synthesis adds. The
# database may escape the brackets of a name, and the layout names the tie
# cell of a register's unused pin after the register.
proc find_register {name} {
  set found {}
  set length [expr {[string length $name] + 1}]
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {($inst_name eq $name || [string equal -length $length "$name\$" $inst_name])
        && ![is_null [$inst findITerm CLK]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    patch_error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {[is_null $inst]} {
    patch_error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[is_null $iterm] || [is_null [$iterm getNet]]} {
    patch_error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {[is_null $bterm] || [is_null [$bterm getNet]]} {
    patch_error "no port $name"
  }
  return [$bterm getNet]
}

proc is_supply {iterm} {
  expr {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}}
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![is_supply $iterm] && ![is_null [$iterm getNet]]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![is_supply $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![is_null [$iterm getNet]]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Logic of a cell's output pin
# Liberty writes it with ! * + ^ and parentheses, which become a Tcl
# expression on the array v of pin values. An output without a function, or
# whose function names a state of the cell rather than its input pins,
# belongs to a register, a latch or a clock gate, and ends a cone.
proc pin_function {master pin} {
  set key $master/$pin
  if {![info exists ::pin_functions($key)]} {
    set ports [get_lib_pins $key]
    if {[llength $ports] == 0} {
      patch_error "no Liberty pin $key"
    }
    set function [[lindex $ports 0] function]
    if {$function ne "" && ![regexp {^[A-Za-z0-9_!*+^() ]+$} $function]} {
      patch_error "Liberty function of $key not read: $function"
    }
    set inputs {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      }
    }
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
      if {[lsearch -exact $inputs $name] < 0} {
        set function ""
      }
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} expression
    set ::pin_functions($key) [string map {* && + ||} $expression]
  }
  return $::pin_functions($key)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_leaf {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 1
  }
  expr {[pin_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]] eq ""}
}

# Value of a net, with the leaves and cut nets set in ::leaf_value
proc net_value {net} {
  set name [$net getName]
  if {[info exists ::leaf_value($name)]} {
    return $::leaf_value($name)
  }
  if {[info exists ::memo($name)]} {
    return $::memo($name)
  }
  if {[is_leaf $net]} {
    error "net $name is a register output or port outside the cut"
  }
  set driver [driver_of $net]
  set inst [$driver getInst]
  set expression [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  array set v {}
  foreach iterm [signal_inputs $inst] {
    set v([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
  }
  set value [expr $expression ? 1 : 0]
  set ::memo($name) $value
  return $value
}

# Truth table of a net over a cut, first cut net as the low bit
proc truth_table {net cut} {
  set table ""
  set count [llength $cut]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    array unset ::leaf_value
    array unset ::memo
    for {set bit 0} {$bit < $count} {incr bit} {
      set ::leaf_value([[lindex $cut $bit] getName]) [expr {($row >> $bit) & 1}]
    }
    append table [net_value $net]
  }
  array unset ::leaf_value
  array unset ::memo
  return $table
}

# Wanted truth table, from a Tcl expression on the array b of cut bits
proc wanted_table {count expression} {
  set table ""
  for {set row 0} {$row < (1 << $count)} {incr row} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set b($bit) [expr {($row >> $bit) & 1}]
    }
    append table [expr $expression ? 1 : 0]
  }
  return $table
}

proc invert_table {table} {
  string map {0 1 1 0} $table
}

# Nets of a fan-in cone, nearest first, down to registers and ports
proc fanin_nets {net depth} {
  set seen [dict create [$net getName] 1]
  set order [list $net]
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach item $frontier {
      if {[is_leaf $item]} {
        continue
      }
      foreach iterm [signal_inputs [[driver_of $item] getInst]] {
        set input [$iterm getNet]
        if {![dict exists $seen [$input getName]]} {
          dict set seen [$input getName] 1
          lappend order $input
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $order
}

# Registers and ports under a net, by net name
proc cone_leaves {net} {
  set name [$net getName]
  if {![info exists ::cone_leaf_names($name)]} {
    if {[is_leaf $net]} {
      set ::cone_leaf_names($name) [list $name]
    } else {
      set result {}
      foreach iterm [signal_inputs [[driver_of $net] getInst]] {
        set result [lsort -unique [concat $result [cone_leaves [$iterm getNet]]]]
      }
      set ::cone_leaf_names($name) $result
    }
  }
  return $::cone_leaf_names($name)
}

proc net_names {nets} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  return $names
}

# Word address held as the sum of cut bits first to first + 9
proc word_expression {first} {
  set terms {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend terms "[expr {1 << $bit}] * \$b([expr {$first + $bit}])"
  }
  return "([join $terms { + }])"
}

# Cells by master, which the change must leave as they are
proc cell_census {} {
  set census [dict create]
  foreach inst [$::block getInsts] {
    dict incr census [[$inst getMaster] getName]
  }
  return [lsort -stride 2 $census]
}
set census_before [cell_census]

# Words that the APB half lists in Release 2.1, and with FRAME_START
set word [word_expression 0]
set listed_before "($word <= 6) || ($word >= 8 && $word <= 13) || ($word >= 16 && $word <= 19) || ($word >= 32 && $word <= 64)"
set listed_after "$listed_before || ($word == 65)"

# Existing nets
# The address and write data that cross to the clk domain, and the
# registers that take the new terms, are found by their RTL names. The
# enable of the working set's clock gate is frame_copy.
set held_address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend held_address [pin_net [find_register u_regs.held_address\[$bit\]] Q]
}
set address_0 [lindex $held_address 0]
set address_6 [lindex $held_address 6]
set data_0 [pin_net [find_register u_regs.held_write_data\[0\]] Q]
set data_1 [pin_net [find_register u_regs.held_write_data\[1\]] Q]
set irq_register [find_register u_regs.u_register_file.irq]
set read_register_0 [find_register u_regs.u_register_file.read_data\[0\]]
set read_register_1 [find_register u_regs.u_register_file.read_data\[1\]]
set frame_copy [pin_net [find_instance u_frame.u_copy_gate.u_cell] GATE]
set apb_error_register [find_register u_regs.apb_pslverr]
set paddr {}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend paddr [port_net apb_paddr\[$bit\]]
}

# Write strobe of the register file
# Every register's write enable is the strobe and a compare of the held
# address. A net in the cone of INT_ENABLE's clock gate enable (word 2) that
# does not depend on the address, and through which that enable is exactly
# this product, is the strobe or its complement.
set int_enable_gate [pin_net [find_instance u_regs.u_register_file.u_int_enable.u_gate.u_cell] GATE]
set address_word [word_expression 1]
set decode_true [wanted_table 11 "\$b(0) && $address_word == 2"]
set decode_inverted [wanted_table 11 "!\$b(0) && $address_word == 2"]
set held_names [net_names $held_address]
set write_strobe ""
foreach net [fanin_nets $int_enable_gate 12] {
  set leaves [cone_leaves $net]
  if {[llength $leaves] < 2 || [llength $leaves] > 16} {
    continue
  }
  set free 1
  foreach leaf $leaves {
    if {[lsearch -exact $held_names $leaf] >= 0} {
      set free 0
    }
  }
  if {!$free || [catch {truth_table $int_enable_gate [concat [list $net] $held_address]} table]} {
    continue
  }
  if {$table eq $decode_true || $table eq $decode_inverted} {
    set write_strobe $net
    set strobe_true [expr {$table eq $decode_true}]
    break
  }
}
if {$write_strobe eq ""} {
  patch_error "no net of INT_ENABLE's write decode acts as the write strobe"
}
puts "$prefix found net=[$write_strobe getName] role=write_strobe polarity=[expr {$strobe_true ? "true" : "inverted"}]"

# Address list of the APB half
# It is the net nearest apb_pslverr's register that depends on apb_paddr
# alone and lists exactly the words of Release 2.1, in either polarity.
set error_input [pin_net $apb_error_register D]
set paddr_names [net_names $paddr]
set listed_true [wanted_table 10 $listed_before]
set list_net ""
foreach net [fanin_nets $error_input 16] {
  set leaves [cone_leaves $net]
  if {[llength $leaves] != 10} {
    continue
  }
  set only_address 1
  foreach leaf $leaves {
    if {[lsearch -exact $paddr_names $leaf] < 0} {
      set only_address 0
    }
  }
  if {!$only_address} {
    continue
  }
  set table [truth_table $net $paddr]
  if {$table eq $listed_true || $table eq [invert_table $listed_true]} {
    set list_net $net
    set list_true [expr {$table eq $listed_true}]
    break
  }
}
set bit_0_name [[lindex $paddr 0] getName]
set bit_6_name [[lindex $paddr 6] getName]
proc single_bit {net} {
  set leaves [cone_leaves $net]
  if {[llength $leaves] != 1} {
    return ""
  }
  return [lindex $leaves 0]
}

if {$list_net ne ""} {
  puts "$prefix found net=[$list_net getName] role=address_list polarity=[expr {$list_true ? "true" : "inverted"}]"

  # Nets of the decode, and the nets that carry one address bit into it
  set decode [fanin_nets $list_net 64]
  set decode_names [net_names $decode]

  # The decode must feed nothing but the list, or the address that it sees
  # could not be changed alone
  foreach net $decode {
    if {$net eq $list_net || [single_bit $net] ne ""} {
      continue
    }
    foreach iterm [signal_loads $net] {
      set out [output_net [$iterm getInst]]
      if {$out eq "" || [lsearch -exact $decode_names [$out getName]] < 0} {
        patch_error "decode net [$net getName] also feeds [[$iterm getInst] getName]"
      }
    }
  }
} else {
  # Where timing repair has merged the list's last gates with the bridge's
  # reset terms, no net lists the words alone. The decode is then the cone
  # of apb_pslverr's register, whose table over all its leaves is kept to
  # check the fold below. The address reaches nothing else there, since in
  # the RTL it feeds only the list and the held address.
  set decode [fanin_nets $error_input 16]
  set decode_names [net_names $decode]
  set error_leaves [cone_leaves $error_input]
  if {[llength $error_leaves] > 20} {
    patch_error "apb_pslverr's register has [llength $error_leaves] leaves, too many to check the fold"
  }
  foreach name [list $bit_0_name $bit_6_name] {
    if {[lsearch -exact $error_leaves $name] < 0} {
      patch_error "apb_pslverr's register does not read $name"
    }
  }
  set error_cut [lmap name $error_leaves {$block findNet $name}]
  set error_before [truth_table $error_input $error_cut]
  puts "$prefix found net=[$error_input getName] role=address_list_in_error leaves=[llength $error_leaves]"
}

# Loads of the decode on word bit 0, and word bit 6 to fold word 65 onto 64
set bit_0_loads {}
set bit_6_net ""
foreach net $decode {
  set leaf [single_bit $net]
  if {$leaf eq ""} {
    continue
  }
  set polarity [truth_table $net [list [$block findNet $leaf]]]
  foreach iterm [signal_loads $net] {
    set out [output_net [$iterm getInst]]
    if {$out eq "" || [lsearch -exact $decode_names [$out getName]] < 0 || [single_bit $out] ne ""} {
      continue
    }
    if {$leaf eq $bit_0_name} {
      lappend bit_0_loads [list $iterm $net $polarity]
    } elseif {$leaf eq $bit_6_name && $bit_6_net eq ""} {
      set bit_6_net $net
      set bit_6_true [expr {$polarity eq "01"}]
    }
  }
}
if {[llength $bit_0_loads] == 0 || $bit_6_net eq ""} {
  patch_error "the decode reads no word bit 0 or no word bit 6"
}

# Spare islands
# Each island holds the cells below, named spare_NN_ROLE, with its inputs on
# the nets of its own tie cells and its outputs open. The tie nets are found
# from those cells, whatever their names.
array set role_type {
  flop0 flop flop1 flop mux mux nand0 nand nand1 nand nor0 nor nor1 nor aoi aoi oai oai xor xor
  inv0 inv inv1 inv buf buf delay delay diode0 diode diode1 diode high high low low tiehi high tielo low
}
array set type_master {
  flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1 xor sg13g2_xor2_1 inv sg13g2_inv_1 buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1
  diode sg13g2_antennanp high sg13g2_tiehi low sg13g2_tielo
}
array set type_output {flop Q mux X nand Y nor Y aoi Y oai Y xor X inv Y buf X}
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> island role]} {
    continue
  }
  if {![info exists role_type($role)] || [[$inst getMaster] getName] ne $type_master($role_type($role))} {
    patch_error "spare cell [$inst getName] is not a spare of its role"
  }
  # Tie cells go by the level that they drive
  dict set islands $island [string map {tiehi high tielo low} $role] $inst
}
if {[dict size $islands] == 0} {
  patch_error "the design has no spare islands"
}
proc tie_net {island level} {
  set pin [expr {$level eq "high" ? "L_HI" : "L_LO"}]
  set net [[[dict get $::islands $island $level] findITerm $pin] getNet]
  if {[is_null $net]} {
    patch_error "the $level tie cell of island $island drives no net"
  }
  return $net
}

# Source of a clock or reset pin through buffers and inverters, with the
# number of inversions
proc pin_root {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set inversions 0
  while {![is_null $net] && ![is_leaf $net]} {
    set driver [driver_of $net]
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      break
    }
    set expression [pin_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]
    set v([[[lindex $inputs 0] getMTerm] getName]) 0
    incr inversions [expr $expression ? 1 : 0]
    set net [[lindex $inputs 0] getNet]
  }
  if {[is_null $net]} {
    return ""
  }
  return "[$net getName] [expr {$inversions % 2}]"
}

# A spare is free while its inputs are on its island's ties and its output
# drives nothing. A flip-flop is free while its D is tied low, and serves only
# on the clock and reset of irq's register, the ungated core clock and the
# register file's core reset.
proc spare_free {island inst type} {
  set high [[tie_net $island high] getName]
  set low [[tie_net $island low] getName]
  if {$type eq "flop"} {
    set d [[$inst findITerm D] getNet]
    return [expr {![is_null $d] && [$d getName] eq $low
                  && [pin_root $inst CLK] eq [pin_root $::irq_register CLK]
                  && [pin_root $inst RESET_B] eq [pin_root $::irq_register RESET_B]}]
  }
  foreach iterm [$inst getITerms] {
    if {[is_supply $iterm]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
      if {[is_null $net] || ([$net getName] ne $high && [$net getName] ne $low)} {
        return 0
      }
    } elseif {[$iterm getIoType] eq "OUTPUT" && ![is_null $net] && [llength [signal_loads $net]] > 0} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Islands in the order that a group of the change takes them: nearest to
# the mean of its anchor cells when every one is placed, else by number
set placed 1
dict for {island cells} $islands {
  dict for {role inst} $cells {
    if {![$inst isPlaced]} {
      set placed 0
    }
  }
}
proc island_order {anchors} {
  if {!$::placed} {
    return [lsort [dict keys $::islands]]
  }
  set x 0
  set y 0
  foreach inst $anchors {
    if {![$inst isPlaced]} {
      return [lsort [dict keys $::islands]]
    }
    lassign [centre $inst] ax ay
    incr x $ax
    incr y $ay
  }
  set x [expr {$x / [llength $anchors]}]
  set y [expr {$y / [llength $anchors]}]
  set ranked {}
  dict for {island cells} $::islands {
    set sx 0
    set sy 0
    dict for {role inst} $cells {
      lassign [centre $inst] cx cy
      incr sx $cx
      incr sy $cy
    }
    set size [dict size $cells]
    lappend ranked [list $island [expr {abs($sx / $size - $x) + abs($sy / $size - $y)}]]
  }
  set order {}
  foreach item [lsort -integer -index 1 $ranked] {
    lappend order [lindex $item 0]
  }
  return $order
}

# Spare cells that a layout found it cannot reach are listed in
# PATCH_AVOID and left alone.
set taken [dict create]
set avoided {}
if {[info exists ::env(PATCH_AVOID)]} {
  set avoided $::env(PATCH_AVOID)
}
proc take_spare {order type} {
  foreach island $order {
    dict for {role inst} [dict get $::islands $island] {
      if {[$inst getName] in $::avoided} continue
      if {$::role_type($role) eq $type && ![dict exists $::taken [$inst getName]]
          && [spare_free $island $inst $type]} {
        dict set ::taken [$inst getName] $type
        return $inst
      }
    }
  }
  patch_error "no free spare of type $type"
}

# Changes, each printed as it is made
set changed [dict create]
proc island_of {inst} {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    return $island
  }
  return "-"
}

proc report_change {action net iterm} {
  set inst [$iterm getInst]
  dict set ::changed [$net getName] 1
  puts "$::prefix $action net=[$net getName] cell=[$inst getName] pin=[[$iterm getMTerm] getName]\
    type=[[$inst getMaster] getName] island=[island_of $inst]"
}

proc new_net {name} {
  set net_name frame_start_$name
  if {![is_null [$::block findNet $net_name]]} {
    patch_error "net $net_name exists: the design is patched already"
  }
  set net [odb::dbNet_create $::block $net_name]
  dict set ::changed $net_name 1
  puts "$::prefix create net=$net_name"
  return $net
}

# The spare gates and their tie nets are kept from the flow's repairs, and
# a kept cell or net refuses new connections, so each keeps its mark but
# for the move itself.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {![is_null $old] && [$old getName] eq [$net getName]} {
    return
  }
  set kept {}
  foreach object [list [$iterm getInst] $old $net] {
    if {![is_null $object] && [$object isDoNotTouch]} {
      lappend kept $object
      $object setDoNotTouch 0
    }
  }
  if {![is_null $old]} {
    report_change disconnect $old $iterm
    $iterm disconnect
  }
  $iterm connect $net
  report_change connect $net $iterm
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# Put a spare gate of a type on the given input nets, and return its
# output net, a new one of the given name. An input given as high or low
# goes to its own island's tie, and inputs not given stay tied.
proc gate {order type inputs name} {
  set inst [take_spare $order $type]
  foreach {pin net} $inputs {
    if {$net eq "high" || $net eq "low"} {
      set net [tie_net [island_of $inst] $net]
    }
    move_pin [$inst findITerm $pin] $net
  }
  set output [$inst findITerm $::type_output($type)]
  set net [new_net $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $output connect $net
  $inst setDoNotTouch $kept
  report_change connect $net $output
  return $net
}

# Address list: the decode sees word bit 0 cleared while bit 6 is set
# Take its multiplexer first, since the register file's terms need more
# than one island and could take the one beside the APB half.
set decode_anchors {}
foreach item $bit_0_loads {
  lappend decode_anchors [[lindex $item 0] getInst]
}
set decode_order [island_order $decode_anchors]
set folded {}
foreach item $bit_0_loads {
  lassign $item iterm net polarity
  if {![dict exists $folded $polarity]} {
    if {$bit_6_true} {
      set inputs [list S $bit_6_net A0 $net A1 [expr {$polarity eq "01" ? "low" : "high"}]]
    } else {
      set inputs [list S $bit_6_net A1 $net A0 [expr {$polarity eq "01" ? "low" : "high"}]]
    }
    dict set folded $polarity [gate $decode_order mux $inputs word_bit_0_[expr {$polarity eq "01" ? "true" : "inverted"}]]
  }
  move_pin $iterm [dict get $folded $polarity]
}

# Register file and irq
# The anchors are the registers whose D inputs take the new terms.
set file_order [island_order [list $irq_register $read_register_0 $read_register_1]]
set started_flop [take_spare $file_order flop]
set enable_flop [take_spare [concat [island_of $started_flop] $file_order] flop]
foreach {flop name} [list $started_flop started $enable_flop enable] {
  set q [$flop findITerm Q]
  if {[is_null [$q getNet]]} {
    $q connect [new_net $name]
    report_change connect [$q getNet] $q
  } else {
    dict set changed [[$q getNet] getName] 1
  }
}
set started [pin_net $started_flop Q]
set enable [pin_net $enable_flop Q]

# Select on address bits 6 and 0, and the write of FRAME_START
set select_n [gate $file_order nand [list A $address_6 B $address_0] select_n]
set select [gate $file_order inv [list A $select_n] select]
if {$strobe_true} {
  set write_n [gate $file_order nand [list A $write_strobe B $select] write_n]
  set write [gate $file_order inv [list A $write_n] write]
} else {
  set write [gate $file_order nor [list A $write_strobe B $select_n] write]
}

# START_ENABLE takes bit 1 of the write
set enable_next [gate $file_order mux [list S $write A0 $enable A1 $data_1] enable_next]
move_pin [$enable_flop findITerm D] $enable_next

# FRAME_STARTED: kept unless bit 0 of the write clears it, set by frame_copy
# The set is ORed in after the clear, so a frame start wins over a clear in
# the same cycle.
set started_n [gate $file_order xor [list A $started B high] started_n]
set kept [gate $file_order aoi [list A1 $write A2 $data_0 B1 $started_n] kept]
set started_next_n [gate $file_order nor [list A $frame_copy B $kept] started_next_n]
set started_next [gate $file_order nor [list A $started_next_n] started_next]
move_pin [$started_flop findITerm D] $started_next

# irq: its register's D takes the new term beside the old one
set irq_input [pin_net $irq_register D]
set irq_next_n [gate $file_order aoi [list A1 $started A2 $enable B1 $irq_input] irq_next_n]
set irq_next [gate $file_order inv [list A $irq_next_n] irq_next]
move_pin [$irq_register findITerm D] $irq_next

# Read-back: bit 0 takes FRAME_STARTED and bit 1 START_ENABLE when selected
# Both bits of the old read-back are 0 on every word that selects
# FRAME_START, so bit 1 can take its term through an OR.
set read_input_0 [pin_net $read_register_0 D]
set read_next_0 [gate $file_order mux [list S $select A0 $read_input_0 A1 $started] read_next_0]
move_pin [$read_register_0 findITerm D] $read_next_0
set read_input_1 [pin_net $read_register_1 D]
set read_enable_n [gate $file_order nand [list A $select B $enable] read_enable_n]
set read_input_1_n [gate $file_order inv [list A $read_input_1] read_input_1_n]
set read_next_1 [gate $file_order nand [list A $read_input_1_n B $read_enable_n] read_next_1]
move_pin [$read_register_1 findITerm D] $read_next_1

# Fanout of the existing nets
# A net that the change leaves with more than the library's eight loads
# gets a spare buffer from the island nearest its driver. The buffer takes
# the spare loads of the net and as many of the other loads nearest the
# driver as the limit needs, so the net keeps its function and no cell
# changes.
set fanout_limit 8
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[is_null $net] || [string match frame_start_* $name] || [regexp {^spare_\d+_} $name]} continue
  set loads [signal_loads $net]
  if {[llength $loads] <= $fanout_limit} continue
  set driver [driver_of $net]
  if {$driver eq ""} {
    patch_error "net $name has [llength $loads] loads and no driver to buffer"
  }
  set order [island_order [list [$driver getInst]]]
  lassign [centre [$driver getInst]] buffer_x buffer_y
  set spare_loads {}
  set other_loads {}
  foreach iterm $loads {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend spare_loads $iterm
    } else {
      lassign [centre [$iterm getInst]] load_x load_y
      lappend other_loads [list [expr {abs($load_x - $buffer_x) + abs($load_y - $buffer_y)}] $iterm]
    }
  }
  set moved $spare_loads
  foreach item [lsort -integer -index 0 $other_loads] {
    if {[llength $loads] - [llength $moved] + 1 <= $fanout_limit} break
    lappend moved [lindex $item 1]
  }
  set copy [gate $order buf [list A $net] [string map {\\ {} [ _ ] {} . _} $name]_copy]
  foreach iterm $moved {
    move_pin $iterm $copy
  }
  puts "$prefix buffered net=$name loads=[llength $loads] moved=[llength $moved] copy=[$copy getName]"
}

# Check every changed term on the nets that it joins
proc check_term {what net cut expression} {
  set wanted [wanted_table [llength $cut] $expression]
  if {[catch {truth_table $net $cut} table] || $table ne $wanted} {
    patch_error "$what does not compute its term"
  }
  puts "$::prefix checked $what"
}
set strobe [expr {$strobe_true ? "\$b(1)" : "!\$b(1)"}]
check_term FRAME_STARTED $started_next [list $frame_copy $write_strobe $address_6 $address_0 $data_0 $started] \
  "\$b(0) || (\$b(5) && !($strobe && \$b(2) && \$b(3) && \$b(4)))"
check_term START_ENABLE $enable_next [list $enable $write_strobe $address_6 $address_0 $data_1] \
  "($strobe && \$b(2) && \$b(3)) ? \$b(4) : \$b(0)"
check_term irq $irq_next [list $irq_input $started $enable] "\$b(0) || (\$b(1) && \$b(2))"
check_term read_data\[0\] $read_next_0 [list $read_input_0 $address_6 $address_0 $started] \
  "(\$b(1) && \$b(2)) ? \$b(3) : \$b(0)"
check_term read_data\[1\] $read_next_1 [list $read_input_1 $address_6 $address_0 $enable] \
  "\$b(0) || (\$b(1) && \$b(2) && \$b(3))"
if {$list_net ne ""} {
  check_term address_list $list_net $paddr [expr {$list_true ? $listed_after : "!($listed_after)"}]
} else {
  # apb_pslverr's input must now read every address as the list of Release
  # 2.1 reads it with word 65 folded onto 64, whatever its other leaves
  set bit_0_index [lsearch -exact $error_leaves $bit_0_name]
  set bit_6_index [lsearch -exact $error_leaves $bit_6_name]
  set error_after [truth_table $error_input $error_cut]
  for {set row 0} {$row < [string length $error_after]} {incr row} {
    set folded_row [expr {(($row >> $bit_6_index) & 1) ? ($row & ~(1 << $bit_0_index)) : $row}]
    if {[string index $error_after $row] ne [string index $error_before $folded_row]} {
      patch_error "apb_pslverr's input does not fold word 65 onto 64"
    }
  }
  puts "$::prefix checked address_list_in_error rows=[string length $error_after]"
}

if {[cell_census] ne $census_before} {
  patch_error "the cells of the design changed"
}

# Summary by cell type and island
set counts [dict create]
set used_islands [dict create]
dict for {name type} $taken {
  dict incr counts $type_master($type)
  dict set used_islands [island_of [$block findInst $name]] 1
}
dict for {master count} $counts {
  puts "$prefix used type=$master count=$count"
}
puts "$prefix summary cells=[dict size $taken] islands=[join [lsort [dict keys $used_islands]] ,]\
  nets=[dict size $changed] placed=$placed"
foreach name [lsort [dict keys $changed]] {
  puts "$prefix changed net=$name"
}
