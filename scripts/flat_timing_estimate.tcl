# Netlist and estimated parasitics of one level before routing

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source $::env(FLAT_RC)

# Write both where the sign-off run keeps its own. The estimate knows no
# corner, so the fast corner gets a copy.
set parasitics [file join $::env(FLAT_OUT) parasitics]
file mkdir [file join $::env(FLAT_OUT) layout] $parasitics
write_verilog [file join $::env(FLAT_OUT) layout final.v]
estimate_parasitics -placement -spef_file [file join $parasitics slow_1p08V_125C.spef]
file copy -force [file join $parasitics slow_1p08V_125C.spef] [file join $parasitics fast_1p32V_m40C.spef]
puts "flat timing: wrote the netlist and estimated parasitics of [file tail $::env(FLAT_DB)] to $::env(FLAT_OUT)"
