# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set sync_stages $::env(SCAN_SYNC_STAGES)
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]

proc scan_is_buffer {inst} {
  string match *_buf_* [[$inst getMaster] getName]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Order the scan flip-flops along bands four rows high, east and west in turn
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
set count [llength $order]
if {$count < $chains} {
  utl::error FLW 820 "Only $count scan flip-flops for $chains chains."
}

# Keep the stages of each synchronizer together and in order, so that in
# shift too every stage but the last feeds the next stage alone
set synchronizers {}
foreach inst $order {
  if {[regexp $sync_stages [string map {\\ {}} [$inst getName]] -> prefix stage]} {
    dict lappend synchronizers $prefix [list $stage $inst]
  }
}
set grouped {}
dict for {prefix stages} $synchronizers {
  if {[llength $stages] < 2} continue
  set stages [lmap entry [lsort -integer -index 0 $stages] {lindex $entry 1}]
  set at [tcl::mathfunc::min {*}[lmap inst $stages {lsearch -exact $order $inst}]]
  set order [lmap inst $order {expr {$inst in $stages ? [continue] : $inst}}]
  set order [linsert $order $at {*}$stages]
  foreach inst [lrange $stages 0 end-1] {
    lappend grouped $inst
  }
}

utl::info FLW 823 "Kept the stages of [dict size $synchronizers] synchronizers together."

# Cut the order into chains of equal length, never inside a synchronizer
set bounds {0}
for {set chain 1} {$chain < $chains} {incr chain} {
  set bound [expr {$chain * $count / $chains}]
  while {[lindex $order [expr {$bound - 1}]] in $grouped} {
    incr bound
  }
  lappend bounds $bound
}
lappend bounds $count

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]

  # Start at scan_in, behind its port buffer if it has one
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [scan_loads $net]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }

  # Link each flip-flop's scan input to the output of the one before
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set net [$output getNet]
  }

  # Drive scan_out from the last flip-flop, through the port buffer where
  # there is one, else through a new buffer in place of the tie cell
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [scan_driver $port_net]
  if {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set last_flop [lindex $members end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  utl::info FLW 821 "Scan chain $chain: [llength $members] flip-flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]."
}

# Remove the tie cells and buffers that now drive nothing, but not the
# spare cells
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match *_tie* $master_name] && ![scan_is_buffer $inst]} continue
    if {[$inst isDoNotTouch]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [scan_loads $net]] || [llength [$net getBTerms]]} {
          set used 1
        }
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

# Connect the supplies of the new buffers
global_connect
