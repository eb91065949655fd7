# Jaconet-TNR top level

export DESIGN_NAME = tnr_top
export DESIGN_NICKNAME = tnr_top
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export NUM_CORES = 6

# Netlist and constraints
# The flow leaves scan_en and test_mode free, so that hold repair also sees
# the shift paths; sign-off holds them in each mode.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/tnr_top/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tnr_top_func.sdc
export TNR_TEST_INPUTS_FREE = 1

# Macros: the current-block SRAMs and the reference partition's views
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export REF_VIEWS ?= $(PROJECT_DIR)/build/tnr_ref/views
export REF_VIEW_NAME ?= tnr_ref
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(REF_VIEWS)/$(REF_VIEW_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(REF_VIEWS)/$(REF_VIEW_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(REF_VIEWS)/$(REF_VIEW_NAME)_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(REF_VIEWS)/$(REF_VIEW_NAME)_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(REF_VIEWS)/$(REF_VIEW_NAME)_typ.lib
export CORNERS = slow fast

# Floorplan, power grid and ports
#
# Spine width
# The spine holds every standard cell of the top beside its two SRAMs, at
# 56% of what its rows leave free at global placement. From the global
# placement of the Release 2.0 netlist in a 624.00 um spine (make place and
# make top-report):
#   cells at global placement   A = 544,817 um2
#   rows beside the SRAMs, their halos and pin keep-outs
#                               R(S) = 2007.18 S - 228,527 um2 (1,023,953 at 624.00 um)
#   S = (A / 0.56 + 228,527) / 2007.18 = 598.5 um, or 1,247 sites of 0.48 um
# Release 2.1 adds 31 spare islands of 274 um2 (27 on the grid and four at
# the units where late changes land), 8,494 um2 in all, so
#   S = ((A + 8,494) / 0.56 + 228,527) / 2007.18 = 606.1 um, or 1,263 sites
# Release 3.0's clock gates take the enable multiplexers out of the top's
# wide registers. Its placement in the 606.24 um spine held A = 542,604 um2
# with the spares, 54.90% of the rows, so to hold Release 2.1's 55.88%
#   S = (542,604 / 0.5588 + 228,527) / 2007.18 = 597.6 um, or 1,245 sites
# Release 4.0's tag FIFO of 44 bursts, the current-block read registers, the
# normalization's product stage and the repair at 6.667 ns took A to
# 559,922 um2 in the 597.60 um spine, 57.7% of the rows, so for 56%
#   S = (559,922 / 0.56 + 228,527) / 2007.18 = 612.0 um, or 1,275 sites
# Every other coordinate of the top follows from this width and the
# partition's outline (flow/tnr_top/sizes.tcl).
export SPINE_WIDTH = 612.00
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl

# The floorplan hook already cuts the rows around every macro, so the macro
# step adds no halo of its own.
export MACRO_PLACE_HALO = 0 0

# The west channel is 40 um tall and takes 151 pins, so pins there sit on
# adjacent tracks of two layers.
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# The global route step reads the layer settings again, and puts diodes at
# the partitions' pins first.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/antenna.tcl

# Scan: flip-flops swapped before the grid, chains stitched by location
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export SCAN_CHAINS_TCL = $(TOP_FLOW_DIR)/scan_chains.tcl

# Spare islands, on a grid of three by nine over the spine's rows and one
# beside each unit where late changes land, placed after global placement
# and before the scan chains are stitched
export SPARE_CELLS_TCL = $(PROJECT_DIR)/flow/common/spare_cells.tcl
export SPARE_PITCH = 225
export SPARE_UNITS = u_regs u_frame u_fetch.u_sequencer u_filter.u_write
export SPARE_CLOCK = clk
export SPARE_RESET_CELL = u_core_reset.u_bypass

# Placement and repair
# The spine is filled to 56%, so the placer's target sits a little above.
# Hold into the SRAMs needs the margin at the fast corner.
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 0.1

# Reset trees
# The hook builds a buffer tree from each reset synchronizer once the scan
# chains are stitched, ahead of the repair, which would otherwise chain
# buffers along the reset nets. The trees are kept from later repair.
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/reset_tree.tcl

# Clock tree, in its own file, so that a change there restarts the layout
# at the tree
include $(TOP_FLOW_DIR)/clock.mk

# Detailed routing ends with a second call of the router
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route.tcl

# Fill
# Decap cells break the kit's Metal1 spacing, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
