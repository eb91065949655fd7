# Reference partition clock tree and timing repair

# Clock tree
#
# The kit's fanout limit of 8 binds the tree's leaves too, so sink clusters
# hold 8 pins at most. The skew of the whole tree is bounded at 0.1 ns:
# unbounded, the tree builder spent skew on timing and clocked the SRAMs
# 1.1 ns ahead of the registers that drive them, where the specification
# allows 0.3 ns. At 0.1 ns no SRAM clock pin leads a register by more than
# 0.16 ns. The tool settings' hook hands the bound to the tree builder. No
# buffer distance is given: the builder's least, 151 um, made the tree
# 0.6 ns longer with no gain in skew.
#
# The slew aim at the registers is 0.18 ns at the slow corner, above the
# 0.1 ns that the builder takes from the libraries, so that fewer and
# smaller buffers drive the leaves. That keeps the typical corner's clock
# slew, which sign-off bounds at 0.15 ns, near 0.12 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SLEW = 0.18
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_slew $(CTS_MAX_SLEW)
export CTS_MAX_SKEW = 0.1
export PRE_CTS_TCL = $(CTS_SKEW_TCL)

# Timing repair against the built tree
# Repair waits for the hook, which reads the constraints again, so that the
# port budgets count from the mean arrival of the tree at the registers.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TNR_FLOW)/cts.tcl
export TNR_SDC = $(SDC_FILE)

# Hold into the SRAMs needs this margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
