# Reference partition, scan shift

# Scan clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]

# Test inputs
# Shift mode: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed by the reset pin
set_case_analysis 1 [get_ports test_mode]

# Port budgets
# The top gives its scan ports 12 ns in shift. Its wiring and repeaters from
# the south edge to a partition took up to 2.0 ns in the final layouts
# (scan_in of u_ref1), so every port of the partition gets 16 ns.
set fill_budget 16.0
set enable_budget 16.0
set pixel_budget 16.0
set config_budget 16.0
set test_budget 16.0
set status_budget 16.0
set test_output_budget 16.0
set output_budget 16.0
set credit_budget 16.0

source [file join [file dirname [file normalize [info script]]] tnr_ref_common.sdc]
