# Reference partition layout settings

export DESIGN_NAME = tnr_ref
export DESIGN_NICKNAME = tnr_ref
export PLATFORM = ihp-sg13g2

TNR_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TNR_FLOW := $(TNR_HOME)/flow/tnr_ref
TNR_COMMON := $(TNR_HOME)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# Libraries and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Constraints
# The flow times scan shift and the reset bypass along with the functional
# paths, so that the scan chains get hold repair.
export SDC_FILE = $(TNR_HOME)/constraints/tnr_ref_func.sdc
export TNR_TEST_INPUTS_FREE = 1

# Floorplan
#
# The outline follows the first synthesis of the partition, with the 5x3
# window: 12,147 cells of 232,700 um2, of which 2,951 registers take
# 144,600 um2. Scan twins add 30% to the registers, and the tie cells and
# repair buffers of placement another 21,600 um2, so the placed cells take
# 297,100 um2 and need 530,600 um2 of rows at 56%. The SRAMs with their
# 10 um halos keep 436,800 um2 of the core free of rows: each pair is
# 712.83 um wide (SRAM and east halo) and 353.94 um high (two SRAMs, the
# 70 um channel and the halo on its inner side), less the 50 um of rows in
# the channel. The core thus needs about 967,400 um2. Its height of 963.9 um
# holds both pairs (2 x 343.94 um) and a logic band of 276 um between them,
# so its width is 1,003.68 um on the site grid, and a margin of one row and
# ten sites gives the die.
#
# Spare islands widen the core by what their cells take at the placed
# utilization. At global placement the Release 2.0 netlist covers
# 297,823 um2 of 530,663 um2 of rows (56.1%). Nine islands of 274 um2 add
# 2,466 um2, which need 4,394 um2 more rows at that figure. The column of
# rows east of the SRAMs runs the full 963.9 um of the core, so that is
# 4.56 um, or ten sites (4.80 um): 1,008.48 um of core and 1,018.08 um of
# die, 989,024 um2.
export DIE_AREA = 0 0 1018.08 971.46
export CORE_AREA = 4.8 3.78 1013.28 967.68
export TNR_UTILIZATION = 56
export SRAM_CHANNEL = 70
export SRAM_END_WIDTH = 80
export SRAM_END_DENSITY = 40
export MAKE_TRACKS = $(TNR_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TNR_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TNR_FLOW)/floorplan.tcl
export SCAN_SWAP_TCL = $(TNR_COMMON)/scan_swap.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(TNR_FLOW)/rows.tcl
export PDN_TCL = $(TNR_FLOW)/pdn.tcl
export SUPPLY_PIN_LAYER = TopMetal1

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.62

# Drop the buffers that timing-driven placement sizes against ideal clocks.
# At 6.667 ns it kept 2,400 um2 of them, which took the rows to 56.9%, and
# the repair after the clock tree sizes those nets again on the real tree.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(TNR_FLOW)/global_place.tcl

# Spare islands, on a grid of three by three over the rows, placed after
# global placement and before the scan chains are stitched
export SPARE_CELLS_TCL = $(TNR_COMMON)/spare_cells.tcl
export SPARE_PITCH = 330
export SPARE_UNITS =
export SPARE_CLOCK = clk
export SPARE_RESET_CELL = u_reset_sync.u_bypass
export SCAN_STITCH_TCL = $(TNR_COMMON)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_BUFFER = sg13g2_buf_2
# Registers of the synchronizer wrappers, named stages[N] with N from 0.
# The chains keep the stages of each one together, so that no stage but the
# last feeds anything but the next.
export SCAN_SYNC_STAGES = ^(.*\.)?stages\[([0-9]+)\](\$$.*)?$$

# Later stages, each in a file of its own so that a change restarts the
# layout from the stage before it
include $(TNR_FLOW)/clock.mk
include $(TNR_FLOW)/route.mk
