# Routing of the changed nets on the released top

set start [clock seconds]
foreach lib $::env(IRQ_LIBS) {
  read_liberty $lib
}
read_db $::env(IRQ_PATCHED)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(IRQ_SDC)
set_propagated_clock [all_clocks]
source $::env(IRQ_RC)
source $::env(IRQ_LAYERS)
file mkdir $::env(IRQ_WORK)
set dbu [$block getDbUnitsPerMicron]

# Read the nets that the patch changed
set routed [dict create]
set channel [open $::env(IRQ_CHANGED)]
foreach name [split [string trim [read $channel]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in the patched design"
  }
  dict set routed $name patch
}
close $channel
puts "irq route: [dict size $routed] changed nets"

# Raw wiring of a net, to compare exactly
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set words {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return [join $words]
}

# Record the wiring and wire type of every other net
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  dict set held [$net getName] [list [$net getWireType] [wiring $net]]
}
set cell_count [llength [$block getInsts]]

# Read the wiring faults of the start, such as a loop of one net's wire,
# which the change must not add to
set channel [open $::env(IRQ_START_FAULTS)]
set wiring_before [string trim [read $channel]]
close $channel
puts "irq route: [dict size $held] nets held"

# Hold every other net
# The router takes wires of type FIXED as obstacles and never moves them,
# while ROUTED wires, even under dont_touch, are pushed aside to make way.
foreach name [dict keys $held] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    $net setWireType FIXED
  }
}

# Find the clock nets' spacing rule
# The router keeps the wider spacing of a fixed clock wire only from nets
# that carry such a rule themselves, so the routed nets take the rule that
# most clock nets have.
set rules [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    dict incr rules [[$net getNonDefaultRule] getName]
  }
}
if {![dict size $rules]} {
  error "no clock net has a spacing rule"
}
set rule_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $rules] 0]
set spacing_rule [$block findNonDefaultRule $rule_name]
puts "irq route: routed nets take the clock nets' rule $rule_name"

# Route the given nets anew, with every other wire in place
# The router's own options must keep it from curing an antenna with a new
# cell, and a changed cell count stops the run. A net without a spacing rule
# of its own takes the clock nets' one.
set route_options {}
if {[info exists ::env(IRQ_ROUTE_ARGS)]} {
  set route_options $::env(IRQ_ROUTE_ARGS)
}
set route_round 0
proc route_nets {names} {
  incr ::route_round
  puts "irq route: round $::route_round routes [llength $names] nets"
  global_route -start_incremental
  foreach name $names {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # An island's tie nets stay inside the island, among its tightly packed
  # pins, and keep the plain spacing.
  foreach name $names {
    set net [$::block findNet $name]
    if {[$net getNonDefaultRule] eq "NULL" && ![regexp {^spare_\d+_(high|low)$} $name]} {
      $net setNonDefaultRule $::spacing_rule
    }
  }
  global_route -end_incremental
  detailed_route {*}$::route_options -verbose 1 -output_drc $::env(IRQ_WORK)/route_drc_$::route_round.rpt
  if {[llength [$::block getInsts]] != $::cell_count} {
    error "the router changed the number of cells"
  }
}

# Spare cells that are still free
# A spare diode is free while its pin is open, and a spare delay cell while
# its output drives nothing.
proc free_spares {pattern pin} {
  set free {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      lappend free $inst
    }
  }
  return $free
}

# Cell pin of a name that the timer or a report prints, in which the
# brackets of the cell's name are not escaped
proc pin_iterm {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {insts box} {
  lassign [centre $box] x y
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [centre [$inst getBBox]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best [expr {$best_distance / double($::dbu)}]]
}

# Connect a pin, opening a cell or net kept from changes for that alone
# Both nets join the routed ones and the list of nets to route again.
set touched {}
proc connect {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    touch $old
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  touch $net
  $inst setDoNotTouch $kept
}

proc touch {net} {
  if {![dict exists $::routed [$net getName]]} {
    dict set ::routed [$net getName] mend
  }
  lappend ::touched [$net getName]
}

# Router violations of the whole design, each with the nets that it names
proc router_violations {} {
  set report $::env(IRQ_WORK)/drc.rpt
  drt::check_drc -output_file $report
  set violations {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    switch -regexp -matchvar match -- $line {
      {^violation type: (.*)$} {
        lappend violations [list [string trim [lindex $match 1]] {} {}]
      }
      {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} {
        lset violations end 2 [lrange $match 1 4]
      }
      {^\s+srcs: (.*)$} {
        set nets {}
        foreach source [lindex $match 1] {
          if {[string match net:* $source]} {
            lappend nets [string range $source 4 end]
          }
        }
        lset violations end 1 $nets
      }
      {^\s*$} {}
      default {
        close $channel
        error "unread line of the router report: $line"
      }
    }
  }
  close $channel
  return $violations
}

# Router faults on the routed nets
proc route_faults {} {
  set faults {}
  set violations [llength [router_violations]]
  if {$violations} {
    lappend faults "$violations router violations"
  }
  foreach name [dict keys $::routed] {
    set net [$::block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend faults "net $name unrouted"
    }
  }
  if {[info exists ::env(IRQ_WIRING_CHECK)]} {
    set wiring_faults [eval $::env(IRQ_WIRING_CHECK)]
    if {$wiring_faults > $::wiring_before} {
      lappend faults "[expr {$wiring_faults - $::wiring_before}] new wiring faults"
    }
  }
  return $faults
}

# Gate pins of a net over an antenna limit, from the checker's report
proc antenna_pins {name} {
  set report $::env(IRQ_WORK)/antenna.rpt
  if {![check_antennas -net $name -verbose -report_file $report]} {
    return {}
  }
  set pins {}
  set pin ""
  set ratio ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    switch -regexp -matchvar match -- $line {
      {^\s+Pin:\s+(\S+)} {
        set pin [lindex $match 1]
      }
      {area ratio:\s+([0-9.]+)} {
        set ratio [lindex $match 1]
      }
      {^\s+Required ratio:\s+([0-9.]+)} {
        if {[lindex $match 1] > 0 && $ratio > [lindex $match 1] && $pin ni $pins} {
          lappend pins $pin
        }
      }
      {^Net: } - {^\s+Layer: } - {^\s*$} {}
      default {
        close $channel
        error "unread line of the antenna report: $line"
      }
    }
  }
  close $channel
  if {![llength $pins]} {
    error "check_antennas counts a violation on $name, but its report names no pin"
  }
  return $pins
}

# Extract the wires and read them at the fast corner, scaled as the final
# extraction scales them
proc extract_fast {} {
  extract_parasitics -ext_model_file $::env(IRQ_RULES)
  set nominal $::env(IRQ_WORK)/nominal.spef
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT 0.88 PF" scaled]} {
    error "$nominal has no capacitance unit of 1 PF"
  }
  set spef $::env(IRQ_WORK)/fast.spef
  set channel [open $spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef $spef
  file delete $nominal $spef
}

# Endpoints of paths through the routed nets that miss the hold margin
proc hold_misses {} {
  extract_fast
  set misses [dict create]
  set queries {}
  foreach name [dict keys $::routed] {
    set net [get_nets -quiet $name]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} continue
    lappend queries [list -through $net]
  }
  foreach name $::released_clocks {
    set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]]
    lappend queries [list -from $cells] [list -to $cells]
  }
  foreach query $queries {
    foreach path [find_timing_paths {*}$query -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(IRQ_HOLD_MARGIN)] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

# Mend antenna violations with spare diodes
# The router has already lifted what it can to upper layers. Each gate pin
# still over a limit gets the nearest free spare diode on its net, and the
# net is routed again.
set diodes_used {}
proc mend_antennas {} {
  for {set round 0} {$round < 3} {incr round} {
    set ::touched {}
    foreach name [dict keys $::routed] {
      foreach pin [antenna_pins $name] {
        set iterm [pin_iterm $pin]
        if {$iterm eq "NULL"} {
          error "antenna report names $pin, which is not a cell pin"
        }
        lassign [nearest [free_spares spare_*_diode* A] [$iterm getBBox]] diode distance
        if {$diode eq ""} {
          error "no free spare diode for $pin on $name"
        }
        connect $diode A [$::block findNet $name]
        lappend ::diodes_used [$diode getName]
        puts [format "irq route: antenna at %s on %s mended by %s, %.0f um away" $pin $name [$diode getName] $distance]
      }
    }
    if {![llength $::touched]} {
      return
    }
    route_nets [lsort -unique $::touched]
  }
}

# Route the changed nets
# Where a held wire leaves a routed net no way through, the router leaves a
# violation between the two. The held net named there is then routed again
# with the changed ones, and the record lists it. A clock net is released
# only with IRQ_RELEASE_CLOCKS set to 1, since the clock tree is meant to
# stay as it is.
route_nets [dict keys $routed]
set released_clocks {}
set retried 0
for {set round 0} {$round < 4} {incr round} {
  set violations [router_violations]
  if {![llength $violations]} break
  set release {}
  set inside {}
  foreach violation $violations {
    lassign $violation type nets
    puts "irq route: violation $type between [join $nets {, }]"
    set held_named 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $routed [$net getName]]} {
        set held_named 1
      }
    }
    if {!$held_named} {
      lappend inside $violation
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue

      # The report gives names without the database's escapes
      set name [$net getName]
      if {[dict exists $routed $name] || $name in $release} continue
      if {[$net getSigType] eq "CLOCK"} {
        if {!$::env(IRQ_RELEASE_CLOCKS)} {
          error "the held clock net $name blocks a routed net; take another spare, or set IRQ_RELEASE_CLOCKS=1 to route it again"
        }
        lappend released_clocks $name
      }
      lappend release $name
    }
  }
  # A violation between routed nets alone lies at a spare cell's pins. The
  # router first goes on from its own wires, which often closes it. Where a
  # second call leaves it, held wires of the neighbours leave no way in, and
  # the held nets of the cells within 1.5 um of it are released.
  if {[llength $inside] && !$retried} {
    set retried 1
  } elseif {[llength $inside]} {
    set retried 0
    foreach violation $inside {
      set box [lindex $violation 2]
      if {![llength $box]} continue
      lassign [lmap value $box {expr {round($value * $dbu)}}] x_low y_low x_high y_high
      set reach [expr {round(1.5 * $dbu)}]
      foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] < $x_low - $reach || [$inst_box xMin] > $x_high + $reach
            || [$inst_box yMax] < $y_low - $reach || [$inst_box yMin] > $y_high + $reach} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
          set name [$net getName]
          if {[dict exists $routed $name] || $name in $release} continue
          lappend release $name
        }
      }
    }
  }
  # With nothing left to release, the router goes on from its own wires,
  # which can close the route; the checks after the last round judge it.
  if {![llength $release]} {
    puts "irq route: [llength $violations] violations between routed nets alone, routed again"
  }
  foreach name $release {
    set net [$block findNet $name]
    $net setWireType [lindex [dict get $held $name] 0]
    dict set routed $name released
    puts "irq route: released held net $name"
  }
  route_nets [concat $release [lsort -unique [concat {*}[lmap violation $violations {lindex $violation 1}]]]]
}

# Mend the antennas of the routed nets
mend_antennas

# Mend hold misses with spare delay cells
# The worst end of each miss gets the nearest free spare delay cell in front
# of it, on a new net.
set delays_used {}
for {set round 0} {$round < 3} {incr round} {
  set misses [hold_misses]
  if {![dict size $misses]} break
  set touched {}
  dict for {pin slack} $misses {
    set iterm [pin_iterm $pin]
    if {$iterm eq "NULL"} {
      error "hold miss at $pin ([format %.3f $slack] ns), which is not a cell pin"
    }
    lassign [nearest [free_spares spare_*_delay X] [$iterm getBBox]] delay distance
    if {$delay eq ""} {
      error "no free spare delay cell for the hold miss at $pin ([format %.3f $slack] ns)"
    }
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block "irq_hold_[llength $delays_used]"]
    connect $delay A $net
    connect $delay X $delayed
    connect [$iterm getInst] [[$iterm getMTerm] getName] $delayed
    lappend delays_used [$delay getName]
    puts [format "irq route: hold %.3f ns at %s mended by %s, %.0f um away" $slack $pin [$delay getName] $distance]
  }
  route_nets [lsort -unique $touched]
  mend_antennas
}
set misses [hold_misses]
if {[dict size $misses]} {
  error "[dict size $misses] ends still miss the hold margin, such as [lindex [dict keys $misses] 0]"
}

# Give the held nets back their wire type
dict for {name entry} $held {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    $net setWireType [lindex $entry 0]
  }
}

# Check the result
# Every held net must keep its wiring exactly.
set moved {}
dict for {name entry} $held {
  if {[dict exists $routed $name]} continue
  if {[wiring [$block findNet $name]] ne [lindex $entry 1]} {
    lappend moved $name
  }
}
set faults [route_faults]
if {[llength $moved]} {
  lappend faults "[llength $moved] held nets rewired, such as [lrange $moved 0 4]"
}
set antennas {}
foreach name [dict keys $routed] {
  if {[check_antennas -net $name]} {
    lappend antennas $name
  }
}
if {[llength $antennas]} {
  lappend faults "antenna violations on [join $antennas {, }]"
}

puts "irq route: summary"
puts "irq route:   nets routed [dict size $routed] ([dict size [dict filter $routed value patch]] changed by the patch)"
puts "irq route:   held nets rewired [llength $moved]"
puts "irq route:   spare diodes used [llength $diodes_used] [lsort $diodes_used]"
puts "irq route:   spare delay cells used [llength $delays_used] [lsort $delays_used]"
puts "irq route:   held nets released [llength [dict keys [dict filter $routed value released]]] [lsort [dict keys [dict filter $routed value released]]]"
puts "irq route:   routing rounds $route_round"
if {[llength $faults]} {
  write_db [file rootname $::env(IRQ_ROUTED)]_failed.odb
  error "the routing left [join $faults {, }]"
}

set channel [open $::env(IRQ_ROUTED_NETS) w]
foreach name [lsort [dict keys $routed]] {
  puts $channel "$name\t[dict get $routed $name]"
}
close $channel
write_db $::env(IRQ_ROUTED)
puts "irq route:   run time [expr {[clock seconds] - $start}] s"
