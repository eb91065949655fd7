# Record of the metal-only change

set build $::env(RECORD_BUILD)
set out [open $::env(RECORD_OUT) w]
proc say {text} {
  puts $::out $text
  puts $text
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# Read the figures of one layout at one corner
proc figures {path} {
  set result [dict create sink {} net {} spare {} worst {}]
  foreach line [read_lines $path] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      sink {
        dict set result sink [lindex $fields 1] [lindex $fields 2]
      }
      net {
        dict set result net [lindex $fields 1] [lrange $fields 2 end]
      }
      spare {
        dict set result spare [lindex $fields 1] [lrange $fields 2 end]
      }
      worst {
        dict set result worst [lindex $fields 2]
      }
      default {
        error "unread line of $path: $line"
      }
    }
  }
  if {![dict size [dict get $result sink]]} {
    error "$path lists no clock sink"
  }
  return $result
}
foreach layout {start final} {
  foreach corner {slow fast} {
    set data($layout,$corner) [figures $build/figures_${layout}_$corner.tsv]
  }
}

# Split the component and net sections of a DEF into statements by name
proc def_sections {path} {
  set sections [dict create COMPONENTS {} NETS {}]
  set channel [open $path]
  set section ""
  set statement ""
  while {[gets $channel line] >= 0} {
    if {$section eq ""} {
      regexp {^(COMPONENTS|NETS) [0-9]+ ;$} $line -> section
      continue
    }
    if {$line eq "END $section"} {
      set section ""
      continue
    }
    append statement [string trim $line] " "
    if {[string match "* ;" $line]} {
      if {![regexp {^- (\S+)} $statement -> name]} {
        close $channel
        error "unread statement in $section of $path: [string range $statement 0 80]"
      }
      dict set sections $section $name $statement
      set statement ""
    }
  }
  close $channel
  foreach section {COMPONENTS NETS} {
    if {![dict size [dict get $sections $section]]} {
      error "$path has no $section"
    }
  }
  return $sections
}
set start_def [def_sections $build/start.def]
set final_def [def_sections $build/final.def]
set origins [dict create]
foreach line [read_lines $build/routed_nets.txt] {
  dict set origins {*}[split $line \t]
}
set routed [dict keys $origins]

# Compare cells and nets with the start
set cells_changed 0
dict for {name statement} [dict get $start_def COMPONENTS] {
  if {![dict exists $final_def COMPONENTS $name] || [dict get $final_def COMPONENTS $name] ne $statement} {
    incr cells_changed
  }
}
incr cells_changed [expr {[dict size [dict get $final_def COMPONENTS]] - [dict size [dict get $start_def COMPONENTS]]}]
set rerouted {}
set others {}
dict for {name statement} [dict get $final_def NETS] {
  if {[dict exists $start_def NETS $name] && [dict get $start_def NETS $name] eq $statement} continue
  lappend rerouted $name
  if {$name ni $routed} {
    lappend others $name
  }
}

say "Metal-only change on [file tail $build]"
say ""
say "Cells whose statement differs from the start (fill included): $cells_changed"
say "Nets whose wiring or pins differ from the start: [llength $rerouted]"
say "  of them routed by the change: [expr {[llength $rerouted] - [llength $others]}] of [llength $routed]"
say "  others: [llength $others] [lrange $others 0 9]"
say ""

# Changed nets
say "Routed nets (slack through the net: setup at slow, hold at fast, in ns)"
say [format "%-44s %8s %9s %9s %9s %9s %9s %9s  %s" net origin "um before" "um after" "setup bf" "setup af" "hold bf" "hold af" layers]
foreach name $routed {
  set origin [dict get $origins $name]
  set row {}
  foreach layout {start final} {
    if {[dict exists $data($layout,slow) net $name]} {
      lappend row [lindex [dict get $data($layout,slow) net $name] 1]
    } else {
      lappend row new
    }
  }
  foreach corner {slow fast} {
    foreach layout {start final} {
      if {[dict exists $data($layout,$corner) net $name]} {
        lappend row [lindex [dict get $data($layout,$corner) net $name] 0]
      } else {
        lappend row new
      }
    }
  }
  set layers [lindex [dict get $data(final,slow) net $name] 2]
  say [format "%-44s %8s %9s %9s %9s %9s %9s %9s  %s" $name $origin {*}$row $layers]
}
say ""

# Spare cells used, by type and island
# A spare is used when any of its pins changed net.
set used [dict create]
dict for {name entry} [dict get $data(final,slow) spare] {
  if {![dict exists $data(start,slow) spare $name] || [dict get $data(start,slow) spare $name] ne $entry} {
    if {![regexp {^spare_(\d+)_} $name -> island]} {
      set island ?
    }
    dict lappend used [lindex $entry 0] "$name (island $island)"
  }
}
set total [dict size [dict get $data(final,slow) spare]]
set count 0
foreach master [dict keys $used] {
  incr count [llength [dict get $used $master]]
}
say "Spare cells used: $count of $total"
foreach master [lsort [dict keys $used]] {
  say "  [format %-22s $master] [llength [dict get $used $master]]: [join [lsort -dictionary [dict get $used $master]] {, }]"
}
say ""

# Clock arrival at every sink
say "Clock arrival at every sink (late at slow, early at fast)"
foreach corner {slow fast} {
  set before [dict get $data(start,$corner) sink]
  set after [dict get $data(final,$corner) sink]
  if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
    error "the clock sinks at the $corner corner differ between start and final"
  }
  set largest 0.0
  set worst_sink ""
  set moved 0
  dict for {pin arrival} $before {
    set difference [expr {[dict get $after $pin] - $arrival}]
    if {$difference != 0} {
      incr moved
    }
    if {abs($difference) > abs($largest) || $worst_sink eq ""} {
      set largest $difference
      set worst_sink $pin
    }
  }
  say [format "  %-4s %d sinks, %d changed, largest change %+.4f ns at %s" $corner [dict size $before] $moved $largest $worst_sink]
}
say ""

# Worst slack of the whole design
say [format "Worst setup at slow: %.4f ns before, %.4f ns after" [dict get $data(start,slow) worst] [dict get $data(final,slow) worst]]
say [format "Worst hold at fast:  %.4f ns before, %.4f ns after" [dict get $data(start,fast) worst] [dict get $data(final,fast) worst]]

# Run times of the patch and the routing
foreach {step log pattern} {patch edit.log {^irq edit:   run time (\d+) s} routing route.log {^irq route:   run time (\d+) s}} {
  set seconds ?
  foreach line [read_lines $build/$log] {
    regexp $pattern $line -> seconds
  }
  say "Run time of the $step: $seconds s"
}
close $out

# Fail on a change that the routing must not make
if {$cells_changed || [llength $others]} {
  error "$cells_changed cells and [llength $others] nets outside the change differ from the start"
}
