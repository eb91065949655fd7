# Reference partition layout settings, square outline

# The square outline keeps every setting of the standard partition but the
# outline, the SRAMs' places and their supply grid.
include $(dir $(lastword $(MAKEFILE_LIST)))../tnr_ref/config.mk
TNR_SQUARE_FLOW := $(TNR_HOME)/flow/tnr_ref_square

export DESIGN_NICKNAME = tnr_ref_square

# Constraints of the square outline, with its own budget for fill_credit
export SDC_FILE = $(TNR_HOME)/constraints/square/tnr_ref_func.sdc

# Floorplan
#
# The slot is 2,400 um high. Two edge margins of 20.16 um and the 39.90 um
# channel leave each partition at most 1,159.8 um, and 306 rows of 3.78 um
# give 1,156.68 um. Release 4.0's partition of 989,024 um2 at that height is
# 855.1 um wide, so the die takes 1,783 sites of 0.48 um, 855.84 um, and
# 989,933 um2, under the specification's 990,000. The core keeps the
# standard margins of ten sites and one row, 846.24 x 1,149.12 um.
#
# The SRAMs with their halos block 511,700 um2 of the core in either
# arrangement, less the 70,300 um2 of rows in the two channels, so the rows
# keep about 531,000 um2, 4,300 um2 less than the standard's. The placed
# cells of Release 4.0 with the spares (298,959 um2) then fill 56.3%.
export DIE_AREA = 0 0 855.84 1156.68
export CORE_AREA = 4.8 3.78 851.04 1152.9
export POST_FLOORPLAN_TCL = $(TNR_SQUARE_FLOW)/floorplan.tcl
export PDN_TCL = $(TNR_SQUARE_FLOW)/pdn.tcl

# SRAM arrangement in the north of the core, which the floorplan check
# reads: the facing pairs stacked one above the other, pins facing north and
# south. The trial's upright pairs are no setting of this flow; the layouts
# of commit f0273f7 rebuild them with SRAM_ARRANGEMENT=upright.
export SRAM_ARRANGEMENT = stacked

# Timing repair aims 0.2 ns over. The drain into the north pair's write-data
# registers crosses about 500 um from the logic band, and its slack after
# detailed routing moved by 0.17 ns between two placements of one netlist
# (+0.130 and -0.040 ns at sign-off) that the repair had both left at
# +0.1 ns or more.
export SETUP_SLACK_MARGIN = 0.2
