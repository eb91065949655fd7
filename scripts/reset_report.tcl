# Reset nets of the top: tree, insertion delay and slack

# Design at the slow and fast corners, with the functional constraints
define_corners slow fast
foreach lib $::env(RESET_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(RESET_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RESET_ODB)
set tree_built [expr {[info exists ::env(RESET_CLOCK_TREE)] && $::env(RESET_CLOCK_TREE)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(RESET_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(RESET_RC_TCL)
set parasitics placement
if {[info exists ::env(RESET_PARASITICS)]} {
  set parasitics $::env(RESET_PARASITICS)
}
if {[string match *.spef $parasitics]} {
  foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $parasitics]
  }
} else {
  estimate_parasitics -$parasitics
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "reset report of [file tail $::env(RESET_ODB)], clock tree [expr {$tree_built ? "built" : "ideal"}],\
  parasitics [file tail $parasitics]"

proc ::report_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::report_is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc ::report_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Walk a reset net down through buffers and inverters
# Leaves go to the array leaves(root) with their depth, repeaters to
# repeaters(root).
proc ::report_walk {root net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[report_is_repeater $inst]} {
      lappend ::repeaters($root) $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          report_walk $root [$output getNet] [expr {$depth + 1}]
        }
      }
    } else {
      lappend ::leaves($root) [list $iterm $depth]
    }
  }
}

# Find the reset roots from the flip-flops' reset pins
# Each RESET_B pin is traced up through buffers and inverters to the first
# other cell. Ports and tie cells, which have no input, are left out.
set roots {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  while 1 {
    set driver [report_driver $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {![report_is_repeater $source]} break
    set net [[$source findITerm A] getNet]
  }
  if {$driver eq "NULL"} continue
  set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $inputs]} continue
  set root "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  if {![dict exists $roots $root]} {
    dict set roots $root $net
  }
}
if {![dict size $roots]} {
  error "no reset root found"
}

# Total standard-cell area, macros and fill left out, as in the placement
# report
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [report_area $inst]}]
}
puts [format "reset: total standard-cell area %.0f um2" $cell_area]

# One block of figures for each root
proc ::report_range {values} {
  if {![llength $values]} {
    return "none"
  }
  format "%.3f %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

dict for {root net} $roots {
  set ::leaves($root) {}
  set ::repeaters($root) {}
  report_walk $root $net 0
  set reset_pins {}
  set other_loads {}
  set depths {}
  foreach leaf $::leaves($root) {
    lassign $leaf iterm depth
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend reset_pins $name
      lappend depths $depth
    } else {
      lappend other_loads $name
    }
  }
  set area 0.0
  set cells {}
  foreach inst $::repeaters($root) {
    set area [expr {$area + [report_area $inst]}]
    dict incr cells [[$inst getMaster] getName]
  }
  puts "\nreset root $root, net [$net getName]"
  puts "reset: $root reset pins [llength $reset_pins], other loads [llength $other_loads]: [lsort $other_loads]"
  puts [format "reset: %s repeaters %d, area %.1f um2, cells %s" $root [llength $::repeaters($root)] $area \
    [lsort -stride 2 $cells]]
  puts "reset: $root repeaters from root to reset pin (min max) [report_range $depths]"

  set pins [get_pins $reset_pins]
  dict set root_pins $root $pins
  set slews [lmap pin $pins {get_property $pin slew_max_rise}]
  puts "reset: $root slew at the reset pins, rising, worse corner (min max) [report_range $slews]"
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $paths] != [llength $pins]} {
        error "$root: [llength $pins] reset pins, but [llength $paths] $delay paths at the $corner corner"
      }
      set arrivals {}
      set slacks {}
      foreach path $paths {
        lappend arrivals [get_property $path arrival]
        lappend slacks [get_property $path slack]
      }

      # Arrival at the root on the worst path, to split off the tree's own delay
      set root_arrival ""
      foreach point [get_property [lindex $paths 0] points] {
        if {[get_full_name [get_property $point pin]] eq $root} {
          set root_arrival [get_property $point arrival]
        }
      }
      if {$root_arrival eq ""} {
        error "$root: the worst $delay path at the $corner corner does not pass the root"
      }
      set tree [lmap arrival $arrivals {expr {$arrival - $root_arrival}}]
      set check [expr {$delay eq "max" ? "recovery" : "removal"}]
      puts [format "reset: %s %s %s: %d paths, slack (worst best) %s, arrival at the reset pins (min max) %s,\
        after the root (min max) %s" $root $corner $check [llength $paths] [report_range $slacks] \
        [report_range $arrivals] [report_range $tree]]
    }
  }
}

# Worst recovery and removal path of each root
dict for {root pins} $root_pins {
  puts "\nWorst recovery path from $root at the slow corner"
  report_checks -to $pins -path_delay max -corner slow -fields {slew cap fanout} -digits 3
  puts "\nWorst removal path from $root at the fast corner"
  report_checks -to $pins -path_delay min -corner fast -fields {slew cap fanout} -digits 3
}
