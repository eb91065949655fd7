# Abstract and timing views of a level, read back

proc abstract_fail {message} {
  puts "abstract check: FAIL, $message"
  exit 1
}

foreach name {CHECK_TECH_LEF CHECK_LEF CHECK_LIBS CHECK_CELL CHECK_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abstract_fail "$name is not set"
  }
}
set cell $::env(CHECK_CELL)

# Read the abstract on the kit's technology
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  abstract_fail "$::env(CHECK_LEF) holds no $cell"
}
if {[$master getType] ne "BLOCK"} {
  abstract_fail "$cell is a [$master getType], not a block"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set layers [lsort -unique [lmap obstruction [$master getObstructions] {[$obstruction getTechLayer] getName}]]
if {![llength $supplies] || ![llength $layers]} {
  abstract_fail "$cell has no supply pins or no obstructions"
}
puts [format "abstract check: %s, %.2f x %.2f um, %d signal pins, supplies %s, obstructions on %s" $cell \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [dict size $lef_pins] \
  [join $supplies {, }] [join $layers {, }]]

# Every signal pin carries its antenna areas: gate area on an input, diffusion
set channel [open $::env(CHECK_LEF)]
set text [read $channel]
close $channel
# area on an output. A pin with no antenna data at all reaches nothing inside.
set missing {}
set open {}
dict for {pin direction} $lef_pins {
  set start [string first "  PIN $pin\n" $text]
  set body [string range $text $start [string first "  END $pin\n" $text $start]]
  set wanted [expr {$direction eq "input" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
  if {$start < 0} {
    lappend missing $pin
  } elseif {![string match *ANTENNA* $body]} {
    lappend open $pin
  } elseif {![regexp "\n\\s*$wanted \[0-9.\]+( LAYER \\S+)? ;" $body]} {
    lappend missing $pin
  }
}
if {[llength $missing]} {
  abstract_fail "[llength $missing] pins lack their antenna area, such as [lrange $missing 0 2]"
}
puts "abstract check: every input has its gate area and every output its diffusion area"
if {[llength $open]} {
  puts "abstract check: [llength $open] pins reach nothing inside: [join $open {, }]"
}

# The pin order lists the same pins
set channel [open $::env(CHECK_PINS)]
gets $channel
set listed {}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] pin direction
  dict set listed $pin $direction
}
close $channel
if {[lsort [dict keys $listed]] ne [lsort [dict keys $lef_pins]]} {
  abstract_fail "the pin order and the abstract list different pins"
}

# Each corner's Liberty has the cell with the abstract's pins and some arcs
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
  set library [get_name [lindex [get_libs *] end]]
  set lib_cell [get_lib_cells -quiet $library/$cell]
  if {$lib_cell eq ""} {
    abstract_fail "$lib has no cell $cell"
  }
  # Leave out the bus pins, whose bits are listed too
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    lappend lib_pins [get_name $pin]
  }
  set lib_pins [lmap pin $lib_pins {expr {[lsearch -glob $lib_pins "$pin\\\[*"] >= 0 ? [continue] : $pin}}]
  if {[lsort $lib_pins] ne [lsort [dict keys $lef_pins]]} {
    set extra [lmap pin $lib_pins {expr {[dict exists $lef_pins $pin] ? [continue] : $pin}}]
    abstract_fail "$library and the abstract list different pins ([llength $lib_pins] against\
      [dict size $lef_pins], such as [lrange $extra 0 2])"
  }
  set channel [open $lib]
  set arcs [regexp -all {\n\s*timing\s*\(} [read $channel]]
  close $channel
  if {!$arcs} {
    abstract_fail "$library has no timing arcs"
  }
  puts "abstract check: $library, [llength $lib_pins] pins and $arcs timing groups"
}
puts "abstract check: pass"
