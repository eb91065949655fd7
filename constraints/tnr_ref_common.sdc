# Reference partition, constraints of both modes

# Clock margins
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The top places its first repeater beside the partition's pins, so an output
# drives about 100 um of Metal4 (17 fF) and one buffer input. The partition's
# timing views are written without the drivers, which the timing model would
# otherwise count into every arc.
if {![info exists ::env(TNR_VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fill interface
set fill_inputs [get_ports fill_* -filter "direction == input"]
set_input_delay {*}$outside -max $fill_budget $fill_inputs
set_input_delay {*}$outside -min 0.0 $fill_inputs
set_output_delay {*}$outside -max $credit_budget [get_ports fill_credit]
set_output_delay {*}$outside -min 0.0 [get_ports fill_credit]

# Pixel interface
set pixel_inputs [get_ports {pix_start pix_slot[*] pix_last_row[*] pix_y[*]}]
set_input_delay {*}$outside -max $pixel_budget $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_input_delay {*}$outside -max $enable_budget [get_ports pix_run]
set_input_delay {*}$outside -min 0.0 [get_ports pix_run]

# Results
set_output_delay {*}$outside -max $output_budget [get_ports res_*]
set_output_delay {*}$outside -min 0.0 [get_ports res_*]

# Configuration
set_input_delay {*}$outside -max $config_budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_*]

# Status
set_output_delay {*}$outside -max $status_budget [get_ports stat_*]
set_output_delay {*}$outside -min 0.0 [get_ports stat_*]

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_output_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# Reset
# rst_n is asserted asynchronously and released through the partition's own
# synchronizer, so it gets no hold check. Its assertion must still reach
# every register it clears within one period of the clock.
set_false_path -hold -from [get_ports rst_n]
# Bound on the reset's spread, with the hold check above removed
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [get_property [get_clocks clk] period]
