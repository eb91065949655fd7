# Reference partition, functional mode

# Core clock
# The 150 MHz grade is timed by default. TNR_PERIOD gives another grade,
# 7.299 ns for 137 MHz, on the same layout.
set core_period 6.667
if {[info exists ::env(TNR_PERIOD)]} {
  set core_period $::env(TNR_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]

# Test inputs
# Functional mode holds scan shift and the reset bypass off. The layout flow
# sets TNR_TEST_INPUTS_FREE to leave both free, so that the scan paths are
# timed and get hold repair there too.
if {![info exists ::env(TNR_TEST_INPUTS_FREE)]} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizers are in use in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# Port budgets
#
# Every input but pix_run is registered at the partition boundary, and every
# output leaves from a register there. The budgets are what the top takes in
# the worst of the four placements, from flat timing of the final layouts at
# the slow corner, plus 0.4 ns or more for the spread between layouts of the
# top (stat outputs moved by 0.58 ns and pix_run by 0.83 ns between
# layouts).
#   fill inputs      4.10 ns   fill_data from the read-data registers
#   pix_run          3.23 ns   unregistered, to every pipeline register
#   other pix inputs 3.59 ns
#   cfg inputs       2.88 ns
#   scan inputs      4.22 ns   timed here although static in this mode
#   stat outputs     3.85 ns   to the top's slot status logic
#   scan outputs     3.32 ns   timed here although unused in this mode
#   other outputs    1.99 ns
# pix_run leaves one register of the top for its own pipeline and all four
# partitions, and its branches to the partitions come last in that tree.
# The partition's tightest budget path is pix_run into its enable tree.
set fill_budget 4.5
set enable_budget 3.6
set pixel_budget 4.0
set config_budget 3.3
set test_budget 4.6
set status_budget 4.3
set test_output_budget 3.8
set output_budget 3.0

source [file join [file dirname [file normalize [info script]]] tnr_ref_common.sdc]
