# Flow checks on a placed layout

set failures 0
proc check_result {name ok detail} {
  upvar failures failures
  puts "check $name: [expr {$ok ? {pass} : {FAIL}}], $detail"
  if {!$ok} {
    incr failures
  }
}

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]

# Constraints, read again with queries that refuse to match nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sta::QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
set unmatched [catch {read_sdc $::env(LAYOUT_SDC)} message]
check_result constraints [expr {!$unmatched}] \
  [expr {$unmatched ? $message : "every query in $::env(LAYOUT_SDC) matches"}]

# Unconstrained endpoints
#
# The timer counts an endpoint as unconstrained when no clocked check ends
# there, even where a set_max_delay from an asynchronous input bounds it, as
# at the first stage of a synchronizer of a reset pin. Such an endpoint is
# constrained, as in sign-off. Every line of the report must be read.
sta::with_output_to_variable text {check_setup -unconstrained_endpoints -no_clock -verbose}
set faults {}
set bounded {}
set section ""
foreach line [split [string trim $text] \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
  if {$section eq "" || ![regexp {^\s+(\S.*)$} $line -> name]} {
    lappend faults "unread line of the report: $line"
    continue
  }
  if {[string match "unconstrained endpoint*" $section]} {
    set pins [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    if {[llength $pins] != 1} {
      lappend faults "$name ($section) is not one pin"
      continue
    }
    set limited 0
    foreach end [find_timing_paths -to $pins -path_delay max] {
      if {[$end is_path_delay]} {
        set limited 1
      }
    }
    if {$limited} {
      lappend bounded $name
      continue
    }
  }
  lappend faults "$name ($section)"
}
set detail "every endpoint is constrained and clocked"
if {[llength $bounded]} {
  append detail ", [llength $bounded] by set_max_delay alone"
}
if {[llength $faults]} {
  set detail "[llength $faults] found, such as [join [lrange $faults 0 4] {; }]"
}
check_result endpoints [expr {![llength $faults]}] $detail

# Macros: placed and fixed, inside the core, on the grid, apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
check_result macros [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults {; }] : "[llength $macros] macros fixed inside the core, apart"}]

# Standard cells legally placed
set broken [catch {check_placement -verbose} placement_faults]
set legal [expr {!$broken && ($placement_faults eq "" || $placement_faults == 0)}]
check_result placement $legal [expr {$legal ? "every cell is legally placed" : "faults: $placement_faults"}]

# Supplies: every supply pin on a supply net, and each grid in one piece
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check_result supply_pins [expr {![llength $open]}] \
  [expr {[llength $open] ? "[llength $open] unconnected, such as [lrange $open 0 4]" : "every supply pin is connected"}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set broken [catch {check_power_grid -net [$net getName]} message]
  check_result grid_[$net getName] [expr {!$broken}] \
    [expr {$broken ? $message : "the grid is in one piece and reaches every cell"}]
}

if {$failures} {
  puts "flow checks failed: $failures"
  exit 1
}
puts "flow checks passed"
