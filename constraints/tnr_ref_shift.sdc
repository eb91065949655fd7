# Reference partition, scan shift

# Scan clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]

# Test inputs
# Shift mode: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed by the reset pin
set_case_analysis 1 [get_ports test_mode]

# Port budgets
# The top gives its scan ports 12 ns in shift, and its own wiring from the
# south edge to a partition adds at most 2 ns, so every port of the partition
# gets 14 ns.
set input_budget 14.0
set enable_budget 14.0
set output_budget 14.0

source [file join [file dirname [file normalize [info script]]] tnr_ref_common.sdc]
