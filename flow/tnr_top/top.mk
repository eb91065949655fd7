# Top level: partition views and targets of the top alone

# Partition views, as the partition's flow writes them, named after the
# partition's level
export REF_VIEWS = $(abspath build/$(PARTITION_LEVEL)/views)
export REF_VIEW_NAME = $(PARTITION_LEVEL)
ifeq ($(MODULE),tnr_top)
EXTRA_SLOW_LIBS = $(REF_VIEWS)/$(REF_VIEW_NAME)_slow.lib
EXTRA_LEFS = $(REF_VIEWS)/$(REF_VIEW_NAME).lef
LAYOUT_VIEW_FILES = $(REF_VIEWS)/$(REF_VIEW_NAME).lef $(REF_VIEWS)/$(REF_VIEW_NAME)_slow.lib \
  $(REF_VIEWS)/$(REF_VIEW_NAME)_fast.lib
endif

# Utilization by region and boundary timing of the placed top
TOP_RESULTS = build/$(TOP_LEVEL)/orfs/results/ihp-sg13g2/$(TOP_LEVEL)/base
TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(REF_VIEWS)/$(REF_VIEW_NAME)_fast.lib

.PHONY: top-report
top-report:
	@test "$(MODULE)" = tnr_top || { echo "top-report needs a top level"; exit 1; }
	@echo "Placed timing and utilization of $(LEVEL), in $(BUILD)/place_report.txt"
	@TOP_SLOW_LIBS="$(SLOW_LIBS)" TOP_FAST_LIBS="$(TOP_FAST_LIBS)" TOP_ODB=$(TOP_RESULTS)/3_place.odb \
	  TOP_SDC=constraints/tnr_top_func.sdc TOP_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  $(LAYOUT_BATCH) flow/tnr_top/report.tcl > $(BUILD)/place_report.txt 2>&1 \
	  || { tail -20 $(BUILD)/place_report.txt; exit 1; }
	@sed -n '/^Utilization by region/,/^Worst setup/p' $(BUILD)/place_report.txt | grep -v "^Worst setup"

# Reset trees of a stage: loads, buffers, insertion delay, and recovery and
# removal slack at both corners, with the functional constraints and the
# stage's parasitics (extracted for the final layout)
RESET_STAGE ?= place
RESET_DATABASE_place = 3_place
RESET_DATABASE_cts = 4_cts
RESET_DATABASE_grt = 5_1_grt
RESET_DATABASE_final = 6_final
RESET_PARASITICS_place = placement
RESET_PARASITICS_cts = placement
RESET_PARASITICS_grt = global_routing
RESET_PARASITICS_final = $(abspath $(BUILD)/final_CORNER.spef)
RESET_OUT = $(BUILD)/reset_$(RESET_STAGE).txt

.PHONY: reset-report
reset-report:
	@test "$(MODULE)" = tnr_top || { echo "reset-report needs a top level"; exit 1; }
	@test -n "$(RESET_DATABASE_$(RESET_STAGE))" || { echo "RESET_STAGE must be place, cts, grt or final"; exit 1; }
	@echo "Reset trees of $(LEVEL) at $(RESET_STAGE), in $(RESET_OUT)"
	@RESET_SLOW_LIBS="$(SLOW_LIBS)" RESET_FAST_LIBS="$(TOP_FAST_LIBS)" \
	  RESET_ODB=$(TOP_RESULTS)/$(RESET_DATABASE_$(RESET_STAGE)).odb RESET_SDC=constraints/tnr_top_func.sdc \
	  RESET_CLOCK_TREE=$(if $(filter place,$(RESET_STAGE)),0,1) RESET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  RESET_PARASITICS=$(RESET_PARASITICS_$(RESET_STAGE)) \
	  $(LAYOUT_BATCH) scripts/reset_report.tcl > $(RESET_OUT) 2>&1 || { tail -20 $(RESET_OUT); exit 1; }
	@grep "^reset:" $(RESET_OUT)

# Feed points of the power grid in the sign-off configuration, from the
# TopMetal2 straps of the floorplan
.PHONY: power-sources
power-sources: $(BUILD)/floorplan.def
	@test "$(MODULE)" = tnr_top || { echo "power-sources needs a top level"; exit 1; }
	@$(PYTHON) scripts/power_sources.py --def $< --config signoff/$(LEVEL).toml

# Later stages of the top
# Each stage starts from the database of the stage before, kept in the
# flow's results, and its key holds the settings and hooks that it reads, so
# that a change restarts the layout there. Detailed routing starts only from
# a global route without overflow.
ifeq ($(MODULE),tnr_top)
.PHONY: cts grt eco route gds views
TOP_FLOW = flow/tnr_top
TOP_LOGS = $(ORFS_WORK)/logs/ihp-sg13g2/$(LEVEL)/base

# Timing of a stage at both corners: $(call top_timing,database,stage,parasitics)
define top_timing
	@for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(TOP_FAST_LIBS)"; \
	  TIMING_CORNER=$$corner TIMING_LIBS="$$libs" LAYOUT_IN=$(1) TIMING_SDC=$(FLOW_SDC) \
	    TIMING_RC=$(PLATFORM_DIR)/setRC.tcl TIMING_CLOCK_TREE=1 TIMING_PARASITICS=$(subst CORNER,$$corner,$(3)) \
	    $(FLOW_ENV) $(LAYOUT_BATCH) flow/common/report_timing.tcl > $(BUILD)/timing_$(2)_$$corner.txt 2>&1 \
	    || { tail -20 $(BUILD)/timing_$(2)_$$corner.txt; exit 1; }; \
	  $(TIMING_SUMMARY) $(BUILD)/timing_$(2)_$$corner.txt; \
	done
endef

# Export of a stage's database as DEF: $(call top_export,database,name)
define top_export
	@LAYOUT_IN=$(ORFS_RESULTS)/$(1).odb LAYOUT_DEF=$(BUILD)/$(2).tmp.def $(EXPORT) > $(BUILD)/$(2)_export.log 2>&1 \
	  || { tail -20 $(BUILD)/$(2)_export.log; exit 1; }
	@mv $(BUILD)/$(2).tmp.def $(BUILD)/$(2).def
endef

# Edges over the routing reserve that still have free tracks pass the global
# route: on this die a few remain where the west channel's wires and the
# partitions' shared nets turn at the partition corners, and detailed
# routing closes them.

cts: $(BUILD)/cts.def
grt: $(BUILD)/grt.def
eco: $(TOP_RESULTS)/5_2_route.odb
route: $(BUILD)/route.def
gds: $(BUILD)/final.gds

# ECO margins of the top
ECO_SETUP_MARGIN = 0.05
ECO_HOLD_MARGIN = 0.03
ECO_ANTENNA_MARGIN = 10

# Clock structure, balance against the partitions and timing repair
$(BUILD)/cts.key: FORCE $(BUILD)/place.def
	$(call stamp,$(THREADS),$(BUILD)/place.def $(TOP_FLOW)/clock.mk $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/balance.tcl \
	  $(REF_VIEWS)/$(REF_VIEW_NAME)_slow.lib $(REF_VIEWS)/$(REF_VIEW_NAME)_fast.lib $(REF_VIEWS)/$(REF_VIEW_NAME)_clock.csv)

$(BUILD)/cts.def: $(BUILD)/cts.key
	@echo "Clock tree of $(LEVEL), log in $(BUILD)/cts.log"
	@$(ORFS) do-cts > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	@grep -h "^Clock \(before\|after\)\|delayed\|clocked at\|^Top tree\|^Clock trunk" $(TOP_LOGS)/4_1_cts.log
	$(call top_timing,$(ORFS_RESULTS)/4_cts.odb,cts,placement)
	$(call top_export,4_cts,cts)

# Global route with repair, and diodes at the partitions' pins
$(BUILD)/grt.key: FORCE $(BUILD)/cts.def
	$(call stamp,$(THREADS),$(BUILD)/cts.def $(TOP_FLOW)/antenna.tcl $(TOP_FLOW)/fastroute.tcl)

$(BUILD)/grt.def: $(BUILD)/grt.key
	@echo "Global route of $(LEVEL), log in $(BUILD)/grt.log"
	@$(ORFS) do-5_1_grt > $(BUILD)/grt.log 2>&1 || { tail -30 $(BUILD)/grt.log; exit 1; }
	@$(ROUTE_OVERFLOW) $(BUILD)/grt.log || { echo "Global route of $(LEVEL) left edges short of tracks, see \
	  $(ORFS_WORK)/reports/ihp-sg13g2/$(LEVEL)/base/congestion.rpt"; exit 1; }
	$(call top_timing,$(ORFS_RESULTS)/5_1_grt.odb,grt,global_routing)
	$(call top_export,5_1_grt,grt)

# Detailed route and antenna repair, kept as the ECO's starting point
$(TOP_RESULTS)/5_2_route_before_eco.odb: $(BUILD)/grt.def $(TOP_FLOW)/route.tcl
	@echo "Detailed route of $(LEVEL), log in $(BUILD)/route.log"
	@$(ORFS) do-5_2_route > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	@$(ROUTE_SUMMARY) $(BUILD)/route.log
	@mv $(TOP_RESULTS)/5_2_route.odb $@

# ECO, run again when its script or margins change
$(BUILD)/eco.key: FORCE
	$(call stamp,$(THREADS) $(ECO_SETTINGS),flow/common/eco.tcl)

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_2_route_before_eco.odb $(BUILD)/eco.key
	$(call eco_stage,$(TOP_FAST_LIBS))

# Filler cells
$(BUILD)/route.def: $(TOP_RESULTS)/5_2_route.odb
	@echo "Filler cells of $(LEVEL), log in $(BUILD)/fill.log"
	@$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/fill.log 2>&1 || { tail -30 $(BUILD)/fill.log; exit 1; }
	$(call top_export,5_route,route)

# Final database, DEF, netlist, parasitics of each corner, and the GDS with
# the partitions' and SRAMs' layouts merged in
$(BUILD)/final.gds: $(BUILD)/route.def
	@echo "Finish and GDS of $(LEVEL), log in $(BUILD)/final.log"
	@$(ORFS) do-finish do-gds > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	@LAYOUT_IN=$(ORFS_RESULTS)/6_final.odb LAYOUT_DEF=$(BUILD)/final.tmp.def LAYOUT_NETLIST=$(BUILD)/final.v \
	  $(EXPORT) > $(BUILD)/final_export.log 2>&1 || { tail -30 $(BUILD)/final_export.log; exit 1; }
	@LAYOUT_IN=$(ORFS_RESULTS)/6_final.odb EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(BUILD)/final $(LAYOUT_BATCH) flow/common/extract.tcl > $(BUILD)/extract.log 2>&1 \
	  || { tail -30 $(BUILD)/extract.log; exit 1; }
	$(call top_timing,$(ORFS_RESULTS)/6_final.odb,final,$(BUILD)/final_CORNER.spef)
	@mv $(BUILD)/final.tmp.def $(BUILD)/final.def
	@cp $(ORFS_RESULTS)/6_final.gds $@

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.gds ;
endif

# Cells, flip-flops, area and slack of each unit of the routed top, from the
# flow's extraction: setup at the slow corner, hold at the fast one
.PHONY: unit-report
unit-report: $(BUILD)/final.gds
	@for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(TOP_FAST_LIBS)"; \
	  UNIT_CORNER=$$corner UNIT_LIBS="$$libs" UNIT_DB=$(TOP_RESULTS)/6_final.odb UNIT_SDC=constraints/tnr_top_func.sdc \
	    UNIT_RC=$(PLATFORM_DIR)/setRC.tcl UNIT_SPEF=$(BUILD)/final_$$corner.spef UNIT_CSV=$(BUILD)/units_$$corner.csv \
	    $(FLOW_ENV) $(LAYOUT_BATCH) scripts/unit_report.tcl > $(BUILD)/units_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/units_$$corner.log; exit 1; }; \
	  grep "^unit report" $(BUILD)/units_$$corner.log; \
	done
