# Reset trees of the top

set block [ord::get_db_block]

# Liberty's fanout limit on IHP
set fanout_limit 8

# Buffer sizing
# The reset is released with several nanoseconds to spare at both corners,
# so each buffer is sized only for a clean edge: the smallest one whose drive
# resistance times its estimated load stays under 0.3 ns. The star wire
# overestimates the load, so the slew at the slow corner stays well under
# that. The long nets near the root are also held to 0.15 ns of drive
# resistance times wire capacitance, because a weaker driver there lets a
# switching neighbour pull the reset far enough to flip it, and the router's
# repair then flags the net.
set buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set stage_rc 0.3
set wire_rc 0.15
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]

proc ::reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::reset_is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc ::reset_is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

# Middle of an instance pin, in microns
proc ::reset_pin_middle {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Input capacitance of an instance pin in the first corner's Liberty, in pF
proc ::reset_pin_capacitance {iterm} {
  set master [[$iterm getInst] getMaster]
  set port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
  if {![llength $port]} {
    error "no Liberty pin for [$master getName]/[[$iterm getMTerm] getName]"
  }
  get_property [lindex $port 0] capacitance
}

# Loads behind a net, through buffers and inverters
# Each leaf comes with the number of inverters on its way. Every repeater
# passed goes to the global list reset_repeaters.
proc ::reset_leaves {net inversions} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![reset_is_repeater $inst]} {
      lappend leaves [list $iterm $inversions]
      continue
    }
    lappend ::reset_repeaters $inst
    set next [expr {$inversions + [reset_is_inverter $inst]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[reset_leaves [$output getNet] $next]
      }
    }
  }
  return $leaves
}

# Cut a list of {x y pin capacitance weight} nodes into groups of near-equal
# weight
# Each cut halves the group count and runs across the longer side of the
# nodes' box, so that the groups stay compact.
proc ::reset_groups {nodes count} {
  if {$count <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set nodes [lsort -real -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set first_count [expr {$count / 2}]
  set aim [expr {[reset_weight $nodes] * double($first_count) / $count}]
  set sum 0
  set cut 1
  set best ""
  for {set index 0} {$index < [llength $nodes] - 1} {incr index} {
    incr sum [lindex $nodes $index 4]
    if {$best eq "" || abs($sum - $aim) < $best} {
      set best [expr {abs($sum - $aim)}]
      set cut [expr {$index + 1}]
    }
  }
  concat [reset_groups [lrange $nodes 0 $cut-1] $first_count] \
    [reset_groups [lrange $nodes $cut end] [expr {$count - $first_count}]]
}

proc ::reset_weight {nodes} {
  tcl::mathop::+ 0 {*}[lmap node $nodes {lindex $node 4}]
}

# Nearest site in a row to a point, in microns
# The buffer takes the site's place at once, so that a group whose centre
# lies over an SRAM or a channel gets its buffer beside it, and the flow's
# detailed placement then only settles overlaps.
proc ::reset_site {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set site_x [expr {[$box xMin] + $step * round(double(min(max($x, [$box xMin]), [$box xMax] - $step)
      - [$box xMin]) / $step)}]
    set distance [expr {abs($site_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $site_x [$box yMin]]
    }
  }
  list [expr {[lindex $best 1] / double($dbu)}] [expr {[lindex $best 2] / double($dbu)}]
}

# Find the reset roots from the flip-flops' reset pins
# Each RESET_B pin is traced up through buffers and inverters to the first
# other cell, which is a synchronizer's output. Tie cells hold the reset pins
# of flip-flops without a reset, and the reset ports reach only the
# synchronizers' own first stages, so neither gets a tree.
set roots {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  while 1 {
    set driver [reset_driver $net]
    if {$driver eq "NULL" || ![reset_is_repeater [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL"} continue
  set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs]} {
    dict set roots [$net getName] $driver
  }
}

set tree_cells {}
set tree_nets {}
dict for {root_name root} $roots {
  set root_net [$block findNet $root_name]
  set root_inst [[$root getInst] getName]

  # Collect the loads and the repeaters in front of them
  set ::reset_repeaters {}
  set leaves [reset_leaves $root_net 0]
  foreach leaf $leaves {
    lassign $leaf iterm inversions
    if {$inversions % 2} {
      utl::error FLW 840 "[[$iterm getInst] getName] sees the reset from $root_inst inverted."
    }
  }
  if {[llength $leaves] <= $fanout_limit} {
    utl::info FLW 841 "Reset from $root_inst: [llength $leaves] loads, driven directly."
    continue
  }

  # Take out the repair's buffers, with every load back on the root net
  foreach leaf $leaves {
    set iterm [lindex $leaf 0]
    if {[$iterm getNet] ne $root_net} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  foreach inst $::reset_repeaters {
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && $net ne $root_net && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }

  # Loads as points with their pin, input capacitance and weight
  # A partition pin weighs two, because the flow puts an antenna diode on it
  # before routing, and that diode counts towards the fanout.
  set nodes {}
  foreach leaf $leaves {
    set iterm [lindex $leaf 0]
    lassign [reset_pin_middle $iterm] x y
    set weight [expr {[[[$iterm getInst] getMaster] isBlock] ? 2 : 1}]
    lappend nodes [list $x $y [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      [reset_pin_capacitance $iterm] $weight]
  }

  # Build the tree level by level from the loads up
  # The loads are cut into groups that weigh at most the fanout limit, each
  # group gets a buffer on the row site nearest its centre, and the buffers
  # are grouped in turn until one buffer is left, which the synchronizer
  # drives.
  set tag reset_[regsub -all {[^A-Za-z0-9]+} [regsub {\.[^.]*$} $root_inst {}] _]
  set level 0
  while {[llength $nodes] > 1} {
    incr level
    set count [expr {([reset_weight $nodes] + $fanout_limit - 1) / $fanout_limit}]
    while 1 {
      set groups [reset_groups $nodes $count]
      if {[tcl::mathfunc::max {*}[lmap group $groups {reset_weight $group}]] <= $fanout_limit} break
      incr count
    }
    set next {}
    set index 0
    foreach group $groups {
      set xs [lmap node $group {lindex $node 0}]
      set ys [lmap node $group {lindex $node 1}]
      lassign [reset_site [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]] x y

      # Size by the star wire from the buffer and the pins' capacitance
      set wire 0.0
      set load 0.0
      foreach node $group {
        lassign $node node_x node_y pin capacitance weight
        set wire [expr {$wire + $wire_capacitance * (abs($node_x - $x) + abs($node_y - $y))}]
        set load [expr {$load + $capacitance}]
      }
      set load [expr {$load + $wire}]
      set cell [lindex $buffer_cells end]
      foreach candidate $buffer_cells {
        set resistance [get_property [lindex [get_lib_pins */$candidate/X] 0] drive_resistance]
        if {$resistance * $load <= $stage_rc && $resistance * $wire <= $wire_rc} {
          set cell $candidate
          break
        }
      }

      set name ${tag}_${level}_$index
      set pins [lmap node $group {lindex $node 2}]
      set inst [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list $x $y] -buffer_name ${name}_buffer -net_name $name]]]

      # Drop the number that insertion appends to both names
      $inst rename ${name}_buffer
      set output [[$inst findITerm X] getNet]
      $output rename $name
      lappend tree_cells [$inst getName]
      lappend tree_nets [$output getName]
      lappend next [list $x $y [get_pins [$inst getName]/A] \
        [get_property [lindex [get_lib_pins */$cell/A] 0] capacitance] 1]
      incr index
    }
    set nodes $next
  }
  lappend tree_nets $root_name
  utl::info FLW 842 "Reset from $root_inst: [llength $leaves] loads, [llength $::reset_repeaters] repair buffers\
    taken out, $level levels."
}

# Keep the trees out of later repair
# Left free, the leaf nets got buffers of their own from the placement's
# repair, which made the tree uneven again, so nets and buffers are both
# kept.
if {[llength $tree_cells]} {
  set_dont_touch [get_cells $tree_cells]
  set_dont_touch [get_nets $tree_nets]
  global_connect
  set counts {}
  foreach name $tree_cells {
    dict incr counts [[[$block findInst $name] getMaster] getName]
  }
  utl::info FLW 843 "Reset trees: [llength $tree_cells] buffers, [lsort -stride 2 $counts]."
}
