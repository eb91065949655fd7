# Current-block writer harness

create_clock -name clk -period 7.299 [get_ports clk]
