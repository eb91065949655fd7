# Spare cell islands

# The flow sources hooks inside a procedure, and the search below shares
# these with it.
global spans row_ys row_height island_width

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Island contents: name, cell and the tie of its inputs
# Gate inputs are tied so that no input floats. The antenna diodes stay
# unconnected until a change needs them.
set spare_cells {
  flop0  sg13g2_sdfrbpq_1     low
  flop1  sg13g2_sdfrbpq_1     low
  mux    sg13g2_mux2_1        low
  nand0  sg13g2_nand2_1       high
  nand1  sg13g2_nand2_1       high
  nor0   sg13g2_nor2_1        low
  nor1   sg13g2_nor2_1        low
  aoi    sg13g2_a21oi_1       low
  oai    sg13g2_o21ai_1       high
  xor    sg13g2_xor2_1        low
  inv0   sg13g2_inv_1         low
  inv1   sg13g2_inv_1         low
  buf    sg13g2_buf_4         low
  delay  sg13g2_dlygate4sd3_1 low
  diode0 sg13g2_antennanp     none
  diode1 sg13g2_antennanp     none
  tiehi  sg13g2_tiehi         none
  tielo  sg13g2_tielo         none
}

# Nets that the spare flip-flops join
# Their clock is the ungated core clock at its port, their reset the output
# of the clk domain's core reset synchronizer, and their scan enable the
# port's net, as for every scan flip-flop before stitching.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set reset_net NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $::env(SPARE_RESET_CELL)} {
    set reset_net [[$inst findITerm X] getNet]
  }
}
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL" || $reset_net eq "NULL"} {
  utl::error FLW 850 "Spare flip-flops: clock, scan enable or core reset net not found."
}

# Island footprint: two rows, cells side by side
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round(0.96 * $dbu)}]
set widths {}
foreach {role cell tie} $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 851 "No cell $cell for the spare islands."
  }
  lappend widths [$master getWidth]
}
set total_width [tcl::mathop::+ {*}$widths]
set island_width 0
set run 0
foreach width $widths {
  incr run $width
  if {$run >= $total_width / 2} {
    set island_width $run
    break
  }
}
set island_width [expr {max($island_width, $total_width - $island_width) + 2 * $gap}]

# Free row spans, by row origin y
# Hard blockages (the keep-outs at the SRAM pin edges) are cut out of the
# rows. Partial blockages only thin the placement and stay.
set spans {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
proc ::spare_cut {intervals low high} {
  set kept {}
  foreach interval $intervals {
    lassign $interval left right
    if {$high <= $left || $low >= $right} {
      lappend kept $interval
      continue
    }
    if {$left < $low} {
      lappend kept [list $left $low]
    }
    if {$right > $high} {
      lappend kept [list $high $right]
    }
  }
  return $kept
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  dict for {y intervals} $spans {
    if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} continue
    dict set spans $y [spare_cut $intervals [$box xMin] [$box xMax]]
  }
}
set row_ys [lsort -integer [dict keys $spans]]

# Nearest free place for an island to a point, in database units
# An island takes two adjacent rows over the same span.
proc ::spare_place {x y} {
  upvar #0 spans spans row_ys row_ys row_height row_height island_width island_width
  set best {}
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $row_height - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    if {![dict exists $spans [expr {$row_y + $row_height}]]} continue
    foreach lower [dict get $spans $row_y] {
      foreach upper [dict get $spans [expr {$row_y + $row_height}]] {
        set left [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set right [expr {min([lindex $lower 1], [lindex $upper 1])}]
        if {$right - $left < $island_width} continue
        set island_x [expr {min(max($x - $island_width / 2, $left), $right - $island_width)}]
        set distance [expr {hypot($island_x + $island_width / 2 - $x, $dy)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $island_x $row_y]
        }
      }
    }
  }
  return $best
}

# Island targets: a regular grid over the rows' extent
set row_left [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] xMin}]]
set row_right [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] xMax}]]
set row_bottom [lindex $row_ys 0]
set row_top [expr {[lindex $row_ys end] + $row_height}]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns [expr {max(1, round(double($row_right - $row_left) / $pitch))}]
set lines [expr {max(1, round(double($row_top - $row_bottom) / $pitch))}]
set targets {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend targets [list grid \
      [expr {round($row_left + ($column + 0.5) * ($row_right - $row_left) / $columns)}] \
      [expr {round($row_bottom + ($line + 0.5) * ($row_top - $row_bottom) / $lines)}]]
  }
}
utl::info FLW 852 "Spare island grid: $columns x $lines over [expr {($row_right - $row_left) / $dbu}] x [expr {($row_top - $row_bottom) / $dbu}] um."

# Extra islands at the middle of the units where late changes land
foreach unit [split [string trim $::env(SPARE_UNITS)]] {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] inst_x inst_y
    lappend xs $inst_x
    lappend ys $inst_y
  }
  if {![llength $xs]} {
    utl::error FLW 853 "No cells of unit $unit for its spare island."
  }
  lappend targets [list $unit [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Place and wire the islands
set island 0
set islands {}
foreach target $targets {
  lassign $target purpose target_x target_y
  set place [spare_place $target_x $target_y]
  if {![llength $place]} {
    utl::error FLW 854 "No free rows for the spare island at ($target_x, $target_y)."
  }
  lassign $place distance island_x island_y
  set prefix [format spare_%02d $island]
  dict set spans $island_y [spare_cut [dict get $spans $island_y] [expr {$island_x - $gap}] [expr {$island_x + $island_width + $gap}]]
  set upper_y [expr {$island_y + $row_height}]
  dict set spans $upper_y [spare_cut [dict get $spans $upper_y] [expr {$island_x - $gap}] [expr {$island_x + $island_width + $gap}]]

  # Tie cells first, then the cells in two rows
  set nets [dict create]
  foreach tie {high low} {
    dict set nets $tie [odb::dbNet_create $block "${prefix}_$tie"]
  }
  set x [expr {$island_x + $gap}]
  set y $island_y
  foreach {role cell tie} $spare_cells {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master "${prefix}_$role"]
    if {$y == $island_y && $x + [$master getWidth] > $island_x + $island_width - $gap} {
      set x [expr {$island_x + $gap}]
      set y $upper_y
    }
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    if {$role eq "tiehi"} {
      [$inst findITerm L_HI] connect [dict get $nets high]
    } elseif {$role eq "tielo"} {
      [$inst findITerm L_LO] connect [dict get $nets low]
    }
    if {$tie eq "none"} {
      if {![string match flop* $role]} {
        $inst setDoNotTouch 1
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock_net}
        RESET_B {$iterm connect $reset_net}
        SCE {$iterm connect $scan_enable_net}
        SCD {}
        default {$iterm connect [dict get $nets $tie]}
      }
    }

    # Keep gates from removal and resizing, but not the flip-flops, which
    # would stop the clock tree builder
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
  }
  foreach tie {high low} {
    [dict get $nets $tie] setDoNotTouch 1
  }
  lappend islands [list $prefix $purpose [expr {$island_x / double($dbu)}] [expr {$island_y / double($dbu)}] \
    [expr {$distance / double($dbu)}]]
  incr island
}

# Supplies of the new cells
global_connect

foreach entry $islands {
  lassign $entry prefix purpose x y distance
  utl::info FLW 855 [format "Spare island %s (%s) at (%.2f, %.2f), %.1f um from its target." $prefix $purpose $x $y $distance]
}
utl::info FLW 856 "Placed [llength $islands] spare islands of [expr {[llength $spare_cells] / 3}] cells."
