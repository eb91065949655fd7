# Jaconet-TNR top, constraints of both modes

# Clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# AXI4 read master
set read_inputs [get_ports {rd_arready rd_rvalid rd_rdata[*] rd_rresp[*] rd_rlast}]
set read_outputs [get_ports {rd_arvalid rd_araddr[*] rd_arlen[*] rd_rready}]
set_input_delay {*}$core -max $axi_budget $read_inputs
set_input_delay {*}$core -min 0.0 $read_inputs
set_output_delay {*}$core -max $axi_budget $read_outputs
set_output_delay {*}$core -min 0.0 $read_outputs

# AXI4 write master
set write_inputs [get_ports {wr_awready wr_wready wr_bvalid wr_bresp[*]}]
set write_outputs [get_ports {wr_awvalid wr_awaddr[*] wr_awlen[*] wr_wvalid wr_wdata[*] wr_wstrb[*] wr_wlast wr_bready}]
set_input_delay {*}$core -max $axi_budget $write_inputs
set_input_delay {*}$core -min 0.0 $write_inputs
set_output_delay {*}$core -max $axi_budget $write_outputs
set_output_delay {*}$core -min 0.0 $write_outputs

# Vector stream
set vector_inputs [get_ports {vec_tvalid vec_tdata[*] vec_tlast}]
set_input_delay {*}$core -max $vector_budget $vector_inputs
set_input_delay {*}$core -min 0.0 $vector_inputs
set_output_delay {*}$core -max $vector_budget [get_ports vec_tready]
set_output_delay {*}$core -min 0.0 [get_ports vec_tready]

# Interrupt
set_output_delay {*}$core -max $irq_budget [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]

# APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $apb_budget $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports
# Chains 0 to 19 shift on clk (16 in the partitions, four of the top) and
# chain 20 on apb_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max $scan_budget [get_ports scan_in[20]]
set_input_delay {*}$apb -min 0.0 [get_ports scan_in[20]]
set_output_delay {*}$apb -max $scan_budget [get_ports scan_out[20]]
set_output_delay {*}$apb -min 0.0 [get_ports scan_out[20]]

# Resets
# rst_n and apb_rst_n are asserted asynchronously and reach only
# synchronizers, asynchronous clears and the test bypass, so they get no hold
# check. Their assertion must still reach every register within one core
# period.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
# Bound on the spread of both resets, with the hold check above removed
# Both pins also feed the D input of synchronizers that show one domain's
# reset to the other. Each pin gets an input delay in its own domain, since
# without one those first stages have no path for the bound to hold.
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$apb -max 0.0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}] $to_core_bound

# APB bridge, apb_clk to clk
# The request toggle enters a three-stage synchronizer, and the held address
# and data are read only once that toggle has passed it, at least three core
# edges later, so neither gets a hold check.
set_false_path -hold -from [get_clocks apb_clk] -to [get_cells *u_request_sync?stages?0?*]
set_false_path -hold -from [get_cells {*held_address* *held_write*}] -to [get_clocks clk]
# Bound on the toggle and the held transfer, with the hold checks above removed
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_cells *u_request_sync?stages?0?*] $to_core_bound
set_max_delay -ignore_clock_latency -from [get_cells {*held_address* *held_write*}] -to [get_clocks clk] $to_core_bound

# APB bridge, clk to apb_clk
# The acknowledge toggle enters a three-stage synchronizer, and the held read
# data is taken into apb_prdata only once that toggle has passed it, so
# neither gets a hold check.
set_false_path -hold -from [get_clocks clk] -to [get_cells *u_acknowledge_sync?stages?0?*]
set_false_path -hold -from [get_clocks clk] -to [get_cells *apb_prdata*]
# Bound on the toggle and the read data, with the hold checks above removed
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_cells *u_acknowledge_sync?stages?0?*] $to_apb_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_cells *apb_prdata*] $to_apb_bound
