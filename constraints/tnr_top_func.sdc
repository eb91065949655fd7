# Jaconet-TNR top, functional mode

# Clocks
# The 150 MHz grade is timed by default. TNR_PERIOD gives another grade,
# 7.299 ns for 137 MHz, on the same layout.
set core_period 6.667
if {[info exists ::env(TNR_PERIOD)]} {
  set core_period $::env(TNR_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]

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

# Port budgets, the specification's
set axi_budget 3.6
set vector_budget 2.9
set apb_budget 9.0
set irq_budget 3.6

# Scan ports carry nothing in this mode. They keep the share of the period
# that they have in shift (12 ns of 40), so that no endpoint is left open.
set scan_budget 2.19

# Crossing bounds: one period of the clock that samples the crossing
set to_core_bound $core_period
set to_apb_bound 20.0

source [file join [file dirname [file normalize [info script]]] tnr_top_common.sdc]

# Free test inputs in the flow
# scan_en is timed from clk like the scan ports, so that it gets a buffer
# tree. test_mode changes only on entry to test mode and is given the whole
# period, so that the reset bypass does not load the reset tree with
# repair. Paths from both into the apb_clk registers would be timed between
# unrelated clocks, and both inputs are static in every mode, so the flow
# leaves those paths out.
if {[info exists ::env(TNR_TEST_INPUTS_FREE)]} {
  set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core -max 0.0 [get_ports test_mode]
  set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks apb_clk]
  # Both reset pins reach the asynchronous clears through the test bypass
  # only in test mode, where the shift period bounds them. Bound those paths
  # as there, so that repair does not rebuild the reset tree for them.
  set_max_delay -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}] \
    -through [get_pins {u_core_reset.u_bypass/A1 u_partition_reset.u_bypass/A1 u_regs.u_apb_reset.u_bypass/A1}] 40.0

  # Partition port budgets
  # The partitions' timing views leave the top more time on fill_* and
  # pix_run than the budget that one set of partition constraints holds in
  # all four placements, so repair would not see a miss of the budget. The
  # flow times those inputs against the budget, 4.4 and 3.0 ns after the
  # partitions' mean clock arrival. The balanced tree puts that arrival
  # within 0.1 ns of the top registers', so the launch is counted from the
  # top register's clock pin with 0.1 ns taken off. Each budget lies inside
  # the setup that the view gives, so the flow's check only tightens.
  set_max_delay -ignore_clock_latency 4.3 -to [get_pins -filter "direction == input" {u_ref*/fill_*}]
  set_max_delay -ignore_clock_latency 2.9 -to [get_pins {u_ref*/pix_run}]

  # fill_credit has the general 3.0 ns output budget. The path is timed
  # from the partition's clock pin, through the view's 2.04 to 2.14 ns clock
  # to output at the slow corner, so 4.9 ns leaves the top 2.8 ns of the
  # budget after the pin, setup included.
  set_max_delay -ignore_clock_latency 4.9 -through [get_pins {u_ref*/fill_credit}]
}
