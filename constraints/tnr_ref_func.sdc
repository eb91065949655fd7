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
# output leaves from a register there. Their far ends are registers of the
# top, at most about 1 mm of spine channel away. At the slow corner that
# distance costs the top:
#   clock to Q of its register             0.29 ns
#   1 mm of Metal4 in two buffered halves  0.38 ns (buf_8, 83 fF each)
#   5% late derate                         0.03 ns
#   fan-out to four instances, port skew   0.50 ns
#   total                                  1.20 ns
# pix_run gets exactly that, because it runs unregistered to every pipeline
# register and the partition needs the rest of the period for its enable
# tree. The boundary-registered inputs need only their port wire inside the
# partition, so the top is given 3.0 ns of them. Outputs likewise leave the
# top 3.0 ns against its own need of 0.38 ns of wire, 0.20 ns of setup and
# the same skew allowance.
set input_budget 3.0
set enable_budget 1.2
set output_budget 3.0

source [file join [file dirname [file normalize [info script]]] tnr_ref_common.sdc]
