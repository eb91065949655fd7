# Settings of the bad stacked floorplan case
include $(dir $(lastword $(MAKEFILE_LIST)))../floorplan_bad/config.mk
export SRAM_ARRANGEMENT = stacked
