# Netlist patch on the released top

set start_time [clock seconds]

# Read the slow corner's Liberty first, since the patch finds nets by their
# logic
foreach lib $::env(IRQ_LIBS) {
  read_liberty $lib
}
read_db $::env(IRQ_START)
set block [ord::get_db_block]
puts "irq edit: [$block getName], [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Record every cell and the pins of every net
# The names are kept apart from those that a patch script may set.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# Count the wiring faults of the start, which the routing must not add to
set wiring_faults 0
if {[info exists ::env(IRQ_WIRING_CHECK)]} {
  set wiring_faults [eval $::env(IRQ_WIRING_CHECK)]
}
set channel [open $::env(IRQ_START_FAULTS) w]
puts $channel $wiring_faults
close $channel
puts "irq edit: $wiring_faults wiring faults in the start"

# Apply the patch
puts "irq edit: sourcing $::env(IRQ_PATCH)"
source $::env(IRQ_PATCH)
set block [ord::get_db_block]

# Check that every cell kept its master and place
# Fill cells count too, since the base layers must not change.
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend faults "added $name"
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    lappend faults "changed $name from [dict get $start_cells $name] to [cell_state $inst]"
  }
}
dict for {name state} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend faults "removed $name"
  }
}
if {[llength $faults]} {
  puts "irq edit: [llength $faults] cells added, removed, moved or resized:"
  foreach fault [lrange $faults 0 19] {
    puts "irq edit:   $fault"
  }
  error "the patch changed the base layers"
}

# List the nets whose pins changed, new nets included
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $name
  }
}
dict for {name before} $start_pins {
  if {[$block findNet $name] eq "NULL"} {
    error "the patch removed net $name"
  }
}
if {![llength $changed]} {
  error "the patch changed no net"
}
set channel [open $::env(IRQ_CHANGED) w]
foreach name [lsort $changed] {
  puts $channel $name
  set net [$block findNet $name]
  puts "irq edit:   changed net $name: [llength [net_pins $net]] pins"
}
close $channel

puts "irq edit: summary"
puts "irq edit:   cells added, removed, moved or resized 0"
puts "irq edit:   nets changed [llength $changed]"
write_db $::env(IRQ_PATCHED)
puts "irq edit:   run time [expr {[clock seconds] - $start_time}] s"
