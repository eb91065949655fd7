# Tiny top, functional mode

create_clock -name clk -period 7.299 [get_ports clk]
set_input_delay -clock clk 0.0 [get_ports in]
set_output_delay -clock clk 0.0 [get_ports out]
