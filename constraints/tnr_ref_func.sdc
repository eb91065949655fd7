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
# output leaves from a register there. The budgets hold in all four
# placements. Beside each is the top's worst arrival over them in the first
# 150 MHz layout of the 612.00 um spine, from its flat views at the slow
# corner.
#   fill inputs      4.4 ns   3.56 ns, fill_data from the read-data registers
#   pix_run          3.0 ns   1.43 ns, unregistered, to every pipeline register
#   other pix inputs 4.0 ns   3.11 ns
#   cfg inputs       3.3 ns   2.98 ns
#   scan inputs      4.6 ns   4.14 ns, timed here although static in this mode
#   stat outputs     4.6 ns   4.35 ns, to the top's slot status logic
#   scan outputs     4.6 ns   4.37 ns, timed here although unused in this mode
#   other outputs    3.0 ns   2.54 ns
# Against Release 3.0 at 7.299 ns, pix_run and the fill inputs give the
# partition 0.6 and 0.1 ns more, for the SRAM read enables, whose setup on
# their falling edge is 0.5 to 1 ns, and for the drain. The stat and scan
# outputs give the top 0.3 and 0.8 ns more, which the wider spine takes.
set fill_budget 4.4
set enable_budget 3.0
set pixel_budget 4.0
set config_budget 3.3
set test_budget 4.6
set status_budget 4.6
set test_output_budget 4.6
set output_budget 3.0

# fill_credit takes the general output budget here. The square outline's
# constraints give it and the fill inputs their own through
# TNR_CREDIT_BUDGET and TNR_FILL_BUDGET.
set credit_budget $output_budget
if {[info exists ::env(TNR_CREDIT_BUDGET)]} {
  set credit_budget $::env(TNR_CREDIT_BUDGET)
}
if {[info exists ::env(TNR_FILL_BUDGET)]} {
  set fill_budget $::env(TNR_FILL_BUDGET)
}

source [file join [file dirname [file normalize [info script]]] tnr_ref_common.sdc]
