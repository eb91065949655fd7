# Top scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chains of each clock: count and first port bit
# The partitions' own chains already reach scan_in[15:0] and scan_out[15:0]
# through their ports.
set domains {clk {4 16} apb_clk {1 20}}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port.
set first_stage {(^|[./])stages\[0\]}

# Clock port behind a clock pin, through clock gates and buffers
proc ::scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc ::scan_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::scan_is_buffer {inst} {
  string match *_buf_* [[$inst getMaster] getName]
}

# Sort the scan flip-flops by clock
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 830 "[$inst getName] is clocked from '$clock', which has no chain."
  }
  dict lappend members $clock $inst
}

# Order each clock's flip-flops along bands four rows high, east and west in
# turn, and cut the order into that clock's chains
set band [expr {4 * 3.78 * $dbu}]
dict for {clock setting} $domains {
  lassign $setting chains first_port
  set flops {}
  foreach inst [dict get $members $clock] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  set count [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set chain_flops [lmap entry [lrange $flops $first $last] {lindex $entry 2}]

    # Move a synchronizer's first stage off the end of the chain
    set end [expr {[llength $chain_flops] - 1}]
    while {$end >= 0 && [regexp $first_stage [[lindex $chain_flops $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      utl::error FLW 831 "Scan chain $port holds only first stages of synchronizers."
    }
    set chain_flops [concat [lreplace $chain_flops $end $end] [list [lindex $chain_flops $end]]]

    # Start at scan_in, behind its port buffer
    # An input that the RTL left unread has no port buffer yet, so one is
    # added beside the chain's first flip-flop. Either kind is kept from
    # timing repair, which would otherwise remove it as a plain buffer.
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$port"]
      [$block findBTerm "scan_in\[$port\]"] connect $net
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
      [[lindex $loads 0] getInst] setDoNotTouch 1
      set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    } else {
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_buffer_$port"]
      $buffer setLocation {*}[[lindex $chain_flops 0] getLocation]
      $buffer setPlacementStatus PLACED
      foreach load $loads {
        $load disconnect
      }
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_${port}_buffered"]
      [$buffer findITerm X] connect $net
      foreach load $loads {
        $load connect $net
      }
      $buffer setDoNotTouch 1
    }

    # Link each scan input to the output of the flip-flop before
    foreach inst $chain_flops {
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set net [$output getNet]
    }

    # Drive scan_out from the last flip-flop, through the port buffer where
    # there is one, else through a new buffer in place of the tie cell
    set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set driver [scan_driver $port_net]
    if {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $net
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$port"]
      $buffer setLocation {*}[[lindex $chain_flops end] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_net
    }
    utl::info FLW 832 "Scan chain $port on $clock: [llength $chain_flops] flip-flops, from [[lindex $chain_flops 0] getName] to [[lindex $chain_flops end] getName]."
  }
}

# Remove the tie cells and buffers that now drive nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match *_tie* [[$inst getMaster] getName]] && ![scan_is_buffer $inst]} continue
    if {[$inst isDoNotTouch]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [scan_loads $net]] || [llength [$net getBTerms]])} {
        set used 1
      }
    }
    if {!$used} {
      set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      set removed 1
    }
  }
}

# Supply pins of the new buffers
global_connect
