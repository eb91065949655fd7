# Square partition power grid

# Supplies
# The SRAMs' array supply runs on the core supply, as their periphery does.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the partition's supply pins, which the top's
# TopMetal2 straps cross and join. The rails reach them by via stacks, so
# Metal5 carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $::env(SUPPLY_PIN_LAYER) -width 2.2 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs bring their supplies up as Metal4 stripes along their short
# side: VDD! over the 47 um next to the pin edge, VDDARRAY! over the rest,
# VSS! across the whole SRAM. Facing north or south, the stripes run
# upright and Metal5 straps every 17 um, VDD and VSS in turn, cross each
# of them.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
set srams [lsort -unique $srams]
define_pdn_grid -name sram -macro -cells $srams -orient {R0 R180 MX MY} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 34.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
