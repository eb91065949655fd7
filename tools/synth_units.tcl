# Cell count of each unit

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries and views
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Design rules of the flow's synthesis
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep every module for counting only
# With -across the logic is still optimised over the module borders, as in
# the flat netlist that the layout takes, and each cell is then given back to
# the module that it came from. The netlist of this run is never used.
set_keep_hierarchy -all -across

# Sources
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes $::env(SYNTH_RTL)

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build and count
file mkdir $out
synthesize
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
puts "Cells by module of $top in $out/cells.txt"
