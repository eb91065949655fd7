# Trial edit in place of the patch

# The edit moves three gate inputs in the spine onto register outputs 100 to
# 300 um away. It changes the logic, so it serves only to try the routing on
# a top without spare cells, and like the patch it changes no cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine from the partition instances
set spine_left 0
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_ref* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$inst getName] in {u_ref0 u_ref2}} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
puts "trial edit: spine from [expr {$spine_left / $dbu}] to [expr {$spine_right / $dbu}] um"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tell whether a net belongs to a reset or a clock-domain crossing
proc crossing {net} {
  foreach pattern {*reset* *sync* *toggle*} {
    if {[string match -nocase $pattern [$net getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [crossing_cell [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc crossing_cell {inst} {
  foreach pattern {*reset* *sync* *toggle*} {
    if {[string match -nocase $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# List the register outputs that can take one more load
set sources {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [crossing_cell $inst]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  if {[llength [$net getITerms]] > 3 || [llength [$net getBTerms]]} continue
  lappend sources [list [$inst getName] $net {*}[centre $inst]]
}

proc compare_pins {a b} {
  return [string compare [[$a getMTerm] getName] [[$b getMTerm] getName]]
}

# Tell whether a gate's logic reaches an SRAM or partition pin before a
# register
proc drives_block {inst} {
  set front [list $inst]
  set seen [dict create]
  for {set level 0} {$level < 12 && [llength $front]} {incr level} {
    set next {}
    foreach gate $front {
      foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[[$cell getMaster] isBlock]} {
            return 1
          }
          if {[$cell findITerm CLK] ne "NULL" || [dict exists $seen [$cell getName]]} continue
          dict set seen [$cell getName] 1
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return 0
}

# Pick one gate input in each of three bands of the spine's height
# A gate qualifies if it is plain logic whose cone ends at registers alone,
# its input net keeps other loads after the move, and a register output
# lies 100 to 300 um away from it. A gate in front of an SRAM pin would get
# a path far too short for the SRAM's hold time.
set height [[$block getDieArea] yMax]
set logic {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1}
set moves {}
foreach band {0.25 0.5 0.75} {
  set band_y [expr {round($band * $height)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $logic} continue
    lassign [centre $inst] x y
    if {$x < $spine_left || $x > $spine_right || abs($y - $band_y) > 50 * $dbu} continue
    lappend gates [list [$inst getName] $inst $x $y]
  }
  foreach gate [lsort -index 0 $gates] {
    lassign $gate name inst x y
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set iterm [lindex [lsort -command compare_pins $inputs] 0]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [$old_net getSigType] ne "SIGNAL" || [$old_net isDoNotTouch]} continue
    if {[crossing $old_net]} continue
    if {[llength [$old_net getITerms]] < 3 || [drives_block $inst]} continue
    set found ""
    foreach source $sources {
      lassign $source driver net source_x source_y
      set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
      if {$distance >= 100 && $distance <= 300 && $net ne $old_net} {
        set found [list $driver $net $distance]
        break
      }
    }
    if {$found ne ""} {
      lappend moves [list $inst $iterm $old_net {*}$found]
      break
    }
  }
}
if {[llength $moves] != 3} {
  error "trial edit: found [llength $moves] gate inputs to move, three expected"
}

# Move each input to its new net
foreach move $moves {
  lassign $move inst iterm old_net driver net distance
  $iterm disconnect
  $iterm connect $net
  puts [format "trial edit: %s/%s from %s to %s (driven by %s, %.0f um away)" \
    [$inst getName] [[$iterm getMTerm] getName] [$old_net getName] [$net getName] $driver $distance]
}
