# tiny, func mode, slow corner
current_design tiny
create_clock -name clk -period 7.2990 [get_ports {clk}]
set_clock_uncertainty -setup 0.2200 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.4000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data_in}]
set_input_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in}]
set_output_delay -0.4000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data_out}]
set_output_delay 2.6000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_out}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 7.2990
set_false_path -hold -from [get_ports {rst_n}]
set_load -pin_load 0.0200 [get_ports {data_out}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {clk data_in rst_n}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
