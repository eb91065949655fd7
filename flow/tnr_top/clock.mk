# Top clock tree and timing repair

# Clock tree
# The hook builds the trunk, the hub, the taps of the partitions and SRAMs
# and the trees behind the clock gates. The step's own call then builds the
# top's tree and the APB tree under the roots that the hook named, with the
# same options, and repair waits for the balance in the second hook.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl
export CTS_ARGS = -clk_nets {clk_top apb_clk_root} -sink_clustering_size 8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/balance.tcl
export TNR_SDC = $(SDC_FILE)
