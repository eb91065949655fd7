# Netlist patch on a stand-in with spare islands

# Read the design, a netlist or a placed DEF
foreach lib $::env(PATCH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PATCH_LEFS) {
  read_lef $lef
}
if {[info exists ::env(PATCH_DEF)]} {
  read_def $::env(PATCH_DEF)
} else {
  read_verilog $::env(PATCH_NETLIST)
  link_design $::env(PATCH_TOP)
}

# Add the islands and patch
source eco/frame_start/test_islands.tcl
source eco/frame_start/patch.tcl

# Write the patched layout for a check that reads DEF
if {[info exists ::env(PATCH_DEF_OUT)]} {
  write_def $::env(PATCH_DEF_OUT)
}

# Write the netlist without the ports that scan adds or rewires
set block [ord::get_db_block]
foreach base $::env(PATCH_REMOVE) {
  foreach bterm [$block getBTerms] {
    if {[regexp "^$base\(\\\[\\d+\\\]\)?\$" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(PATCH_OUT)
