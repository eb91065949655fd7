# Layout export as DEF and netlist

read_db $::env(LAYOUT_IN)
write_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_NETLIST)]} {
  write_verilog $::env(LAYOUT_NETLIST)
}

# Write a copy without the ports that scan adds or rewires, for equivalence
# with the RTL in functional mode
if {[info exists ::env(LAYOUT_FUNCTIONAL)]} {
  set block [ord::get_db_block]
  foreach base $::env(LAYOUT_REMOVE) {
    foreach bterm [$block getBTerms] {
      if {[regexp "^$base\(\\\[\\d+\\\]\)?\$" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
      }
    }
  }
  write_verilog $::env(LAYOUT_FUNCTIONAL)
}
