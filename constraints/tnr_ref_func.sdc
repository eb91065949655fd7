# Reference partition, functional mode

# Core clock
create_clock -name clk -period 7.299 [get_ports clk]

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
# the slow corner, plus 0.4 ns for the spread between layouts of the top.
#   fill inputs      4.08 ns   fill_data from the read-data registers
#   pix_run          2.37 ns   unregistered, to every pipeline register
#   other pix inputs 3.59 ns
#   cfg inputs       2.88 ns
#   scan inputs      4.18 ns   timed here although static in this mode
#   stat outputs     3.27 ns
#   other outputs    0.55 ns
# The partition meets every budget with over 1 ns to spare, the tightest
# being pix_run into its enable tree.
set fill_budget 4.5
set enable_budget 2.8
set pixel_budget 4.0
set config_budget 3.3
set test_budget 4.6
set status_budget 3.7
set output_budget 3.0

source [file join [file dirname [file normalize [info script]]] tnr_ref_common.sdc]
