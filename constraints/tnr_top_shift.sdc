# Jaconet-TNR top, scan shift

# Clocks, both at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]

# Test inputs
# Shift mode: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed by the reset pins
set_case_analysis 1 [get_ports test_mode]

# Port budgets
# The tester drives and samples every port 12 ns from the shift clock.
set axi_budget 12.0
set vector_budget 12.0
set apb_budget 12.0
set irq_budget 12.0
set scan_budget 12.0

# Crossing bounds
# The two shift clocks are kept apart as in functional mode, and the
# bridge's crossings are bounded by one shift period.
set to_core_bound 40.0
set to_apb_bound 40.0

source [file join [file dirname [file normalize [info script]]] tnr_top_common.sdc]
