# Jaconet-TNR build

LEVEL ?= tnr_ref
LEVELS = tnr_ref tnr_top
THREADS ?= 6

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
SIGNOFF_DIR ?= /opt/signoff
PYTHON ?= python3

SHELL := /bin/bash
.SUFFIXES:
.PHONY: all synth floorplan place final abstract timing equivalence mutant-proof early check-floorplan test signoff views clean FORCE
all: place

# Levels of the two products. The square outline lays out the standard's
# modules, so a level's module is its name without the outline.
SQUARE_LEVELS = tnr_ref_square tnr_top_square
MODULE = $(patsubst %_square,%,$(LEVEL))
OUTLINE = $(if $(filter %_square,$(LEVEL)),square,standard)
OUTLINE_SUFFIX = $(if $(filter square,$(OUTLINE)),_square)
PARTITION_LEVEL = tnr_ref$(OUTLINE_SUFFIX)
TOP_LEVEL = tnr_top$(OUTLINE_SUFFIX)

BUILD = build/$(LEVEL)
TOP = $(MODULE)

# Kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(EXTRA_SLOW_LIBS) \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(SRAM).lef $(EXTRA_LEFS)

# Design description of the level
design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join($(1)))' designs/$(MODULE).json)
RTL_FILES ?= $(wildcard $(call design_field,json.load(open(sys.argv[1]))["files"]))
CLOCKS = $(call design_field,c["port"] for c in json.load(open(sys.argv[1]))["clocks"])

# Settings of each level
# The square partition has constraints of its own, which start from the
# standard's
CONSTRAINTS_tnr_ref_square = constraints/square
CONSTRAINTS = $(or $(CONSTRAINTS_$(LEVEL)),constraints)
FLOW_SDC = $(CONSTRAINTS)/$(MODULE)_func.sdc
SDC_FILES = $(wildcard constraints/$(MODULE)_*.sdc $(if $(CONSTRAINTS_$(LEVEL)),$(CONSTRAINTS)/$(MODULE)_*.sdc))
FLOW_ENV = TNR_TEST_INPUTS_FREE=1
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
BLACKBOXES_tnr_top = tnr_ref
BLACKBOXES = $(BLACKBOXES_$(MODULE))
SCAN_OUTPUTS = scan_out
EARLY_INPUT_tnr_ref = $(BUILD)/place.def
EARLY_INPUT_tnr_top = $(BUILD)/synth.v
EARLY_INPUT = $(EARLY_INPUT_$(MODULE))
BENCH_CHECKS = lock,design,bench,mutants,coverage

include tools/tools.mk
-include tools/simulate.mk
-include flow/tnr_top/top.mk
-include scripts/checks.mk

# Stamps that change only with the content of a stage's inputs:
# $(call stamp,settings,files)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Files of the floorplan and placement. The later stages of a level keep
# their settings and hooks apart, so that a change there restarts the layout
# from the stage before it. A square level's settings start from the
# standard level's, whose files it reads too.
FLOW_DIRS = flow/$(LEVEL) $(if $(filter square,$(OUTLINE)),flow/$(MODULE))
LATER_FILES = $(wildcard $(foreach dir,$(FLOW_DIRS),$(dir)/clock.mk $(dir)/cts.tcl $(dir)/route.mk $(dir)/antenna.tcl))
PLACE_COMMON = $(addprefix flow/common/,scan_swap.tcl scan_stitch.tcl spare_cells.tcl export.tcl check_flow.tcl)
FLOW_FILES = $(filter-out $(LATER_FILES),$(wildcard $(addsuffix /*,$(FLOW_DIRS)))) $(PLACE_COMMON) $(SDC_FILES) tools/tools.mk

# Synthesis
synth: $(BUILD)/synth.v

# The square outline lays out the standard level's netlist, which is copied
# only when its content changes
ifeq ($(OUTLINE),square)
$(BUILD)/synth.v: FORCE
	@$(MAKE) --no-print-directory synth LEVEL=$(MODULE)
	@mkdir -p $(BUILD)
	@if ! cmp -s build/$(MODULE)/synth.v $@; then \
	  echo "Netlist of $(MODULE) taken for $(LEVEL)"; rm -rf $(BUILD)/stages; \
	  cp -r build/$(MODULE)/stages $(BUILD)/stages && cp build/$(MODULE)/synth_results.txt $(BUILD)/ && \
	  cp build/$(MODULE)/synth.v $@; fi
else
$(BUILD)/synth.key: FORCE $(EXTRA_SLOW_LIBS) $(EXTRA_LEFS)
	$(call stamp,$(TOP) $(SYNTH_DONT_USE) $(BLACKBOXES) $(FLOW_ENV),$(RTL_FILES) $(SDC_FILES) \
	  $(SLOW_LIBS) $(LEFS) tools/synth.tcl tools/tools.mk)

$(BUILD)/synth.v: $(BUILD)/synth.key
	@echo "Synthesis of $(LEVEL): $(words $(RTL_FILES)) files, log in $(BUILD)/synth.log"
	@test -n "$(RTL_FILES)" || { echo "No RTL files for $(LEVEL)"; exit 1; }
	@$(FLOW_ENV) $(SYNTH_RUN) > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth_results.txt
endif

# Layout through the ORFS flow, on our netlist and hooks
ORFS_WORK = $(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
  NUM_CORES=$(THREADS) $(ORFS_TOOLS)
EXPORT = $(LAYOUT_BATCH) flow/common/export.tcl

floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/place.def

# A top is placed again when the partition's abstract or timing views change
$(BUILD)/layout.key: FORCE $(BUILD)/synth.v $(LAYOUT_VIEW_FILES)
	$(call stamp,$(THREADS),$(BUILD)/synth.v $(FLOW_FILES) $(LAYOUT_VIEW_FILES))

# A new floorplan starts the flow's databases afresh, so the keys of the
# later stages go with them
$(BUILD)/floorplan.def: $(BUILD)/layout.key $(BUILD)/synth.v
	@echo "Floorplan of $(LEVEL), logs in $(ORFS_WORK)/logs"
	@rm -rf $(ORFS_WORK) $(BUILD)/cts.key $(BUILD)/grt.key
	@mkdir -p $(ORFS_RESULTS)
	@cp $(BUILD)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	@echo "source $(abspath $(FLOW_SDC))" > $(ORFS_RESULTS)/1_2_yosys.sdc
	@$(ORFS) do-1_synth do-floorplan > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }
	@LAYOUT_IN=$(ORFS_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(EXPORT) > $(BUILD)/floorplan_export.log 2>&1 \
	  || { tail -30 $(BUILD)/floorplan_export.log; exit 1; }

$(BUILD)/place.def: $(BUILD)/floorplan.def
	@echo "Placement of $(LEVEL), logs in $(ORFS_WORK)/logs"
	@$(ORFS) do-place > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	@LAYOUT_IN=$(ORFS_RESULTS)/3_place.odb LAYOUT_DEF=$(BUILD)/place.tmp.def LAYOUT_NETLIST=$(BUILD)/place.v \
	  LAYOUT_FUNCTIONAL=$(BUILD)/place_functional.v LAYOUT_REMOVE="$(SCAN_OUTPUTS)" \
	  $(EXPORT) > $(BUILD)/place_export.log 2>&1 || { tail -30 $(BUILD)/place_export.log; exit 1; }
	@echo "Flow checks of $(LEVEL)"
	@$(FLOW_ENV) LAYOUT_IN=$(ORFS_RESULTS)/3_place.odb LAYOUT_LIBS="$(SLOW_LIBS)" LAYOUT_SDC=$(FLOW_SDC) \
	  $(LAYOUT_BATCH) flow/common/check_flow.tcl 2>&1 | tee $(BUILD)/flow_checks.log | grep "^check\|^flow"; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q "^flow checks passed" $(BUILD)/flow_checks.log
	@mv $(BUILD)/place.tmp.def $@

# Timing of a layout stage at the slow and the fast corner:
# $(call stage_timing,database,stage,clock tree built,parasitics)
define stage_timing
	@for corner in slow fast; do \
	  libs="$(VIEW_LIBS_slow)"; [ $$corner = fast ] && libs="$(VIEW_LIBS_fast)"; \
	  TIMING_CORNER=$$corner TIMING_LIBS="$$libs" LAYOUT_IN=$(1) TIMING_SDC=$(FLOW_SDC) \
	    TIMING_RC=$(PLATFORM_DIR)/setRC.tcl TIMING_CLOCK_TREE=$(3) TIMING_PARASITICS=$(subst CORNER,$$corner,$(4)) \
	    $(LAYOUT_BATCH) flow/common/report_timing.tcl > $(BUILD)/timing_$(2)_$$corner.txt 2>&1 \
	    || { tail -20 $(BUILD)/timing_$(2)_$$corner.txt; exit 1; }; \
	  $(TIMING_SUMMARY) $(BUILD)/timing_$(2)_$$corner.txt; \
	done
endef

# ECO on the routed database
# It starts from the copy that detailed routing keeps, the rule's first
# input, with the level's margins. It also routes again where detailed
# routing left violations, and fails on any violation or open that it
# leaves: $(call eco_stage,libraries of the fast corner)
# Its repair keeps out the cells that the platform keeps out of the flow's.
ECO_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ECO_SETTINGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) ECO_DONT_USE="$(ECO_DONT_USE)" $(ECO_TOOL_SETTINGS)
define eco_stage
	@echo "ECO of $(LEVEL), log in $(BUILD)/eco.log"
	@$(FLOW_ENV) $(ECO_SETTINGS) ECO_IN=$< ECO_OUT=$@ ECO_WORK=$(BUILD)/eco \
	  ECO_LIBS_slow="$(SLOW_LIBS)" ECO_LIBS_fast="$(1)" ECO_SDC=$(FLOW_SDC) ECO_RC=$(PLATFORM_DIR)/setRC.tcl \
	  ECO_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(LAYOUT_BATCH) flow/common/eco.tcl > $(BUILD)/eco.log 2>&1 \
	  || { tail -30 $(BUILD)/eco.log; exit 1; }
	@grep "^eco: summary\|^eco:  " $(BUILD)/eco.log
endef

# Final layout of any level, as its own rules build it
final: $(BUILD)/final.gds

ifeq ($(MODULE),tnr_ref)
.PHONY: cts grt eco route
cts: $(BUILD)/cts.def
grt: $(BUILD)/grt.def
eco: $(ORFS_RESULTS)/5_2_route.odb
route: $(BUILD)/route.def

# ECO margins of the partition
ECO_SETUP_MARGIN = 0.05
ECO_HOLD_MARGIN = 0.03
ECO_ANTENNA_MARGIN = 10

# The flow's database of each stage. A new floorplan removes them all, and
# the stage that made one then runs again, even where its inputs are as
# before.
$(addprefix $(ORFS_RESULTS)/,4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb):

# Clock tree and the timing repair behind it
$(BUILD)/cts.key: FORCE $(BUILD)/place.def
	$(call stamp,$(THREADS),$(BUILD)/place.def $(filter %/clock.mk %/cts.tcl,$(LATER_FILES)) $(LAYOUT_HOOK_FILES))

$(BUILD)/cts.def: $(BUILD)/cts.key $(ORFS_RESULTS)/4_cts.odb
	@echo "Clock tree of $(LEVEL), log in $(BUILD)/cts.log"
	@$(ORFS) do-cts > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	@$(CLOCK_TREE_SUMMARY) $(BUILD)/cts.log
	$(call stage_timing,$(ORFS_RESULTS)/4_cts.odb,cts,1,placement)
	@LAYOUT_IN=$(ORFS_RESULTS)/4_cts.odb LAYOUT_DEF=$(BUILD)/cts.tmp.def $(EXPORT) > $(BUILD)/cts_export.log 2>&1 \
	  || { tail -30 $(BUILD)/cts_export.log; exit 1; }
	@mv $(BUILD)/cts.tmp.def $@

# Global route with repair and antenna diodes. Detailed routing starts only
# from a global route without overflow.
$(BUILD)/grt.key: FORCE $(BUILD)/cts.def
	$(call stamp,$(THREADS),$(BUILD)/cts.def $(filter %/route.mk %/antenna.tcl,$(LATER_FILES)))

$(BUILD)/grt.def: $(BUILD)/grt.key $(ORFS_RESULTS)/5_1_grt.odb
	@echo "Global route of $(LEVEL), log in $(BUILD)/grt.log"
	@$(ORFS) do-5_1_grt > $(BUILD)/grt.log 2>&1 || { tail -30 $(BUILD)/grt.log; exit 1; }
	@$(ROUTE_OVERFLOW) $(BUILD)/grt.log || { echo "Global route of $(LEVEL) left edges short of tracks, see \
	  $(ORFS_WORK)/reports/ihp-sg13g2/$(LEVEL)/base/congestion.rpt"; exit 1; }
	$(call stage_timing,$(ORFS_RESULTS)/5_1_grt.odb,grt,1,global_routing)
	@LAYOUT_IN=$(ORFS_RESULTS)/5_1_grt.odb LAYOUT_DEF=$(BUILD)/grt.tmp.def $(EXPORT) > $(BUILD)/grt_export.log 2>&1 \
	  || { tail -30 $(BUILD)/grt_export.log; exit 1; }
	@mv $(BUILD)/grt.tmp.def $@

# Detailed route and antenna repair, kept as the ECO's starting point
ROUTE_BEFORE_ECO = $(ORFS_RESULTS)/5_2_route_before_eco.odb

$(ROUTE_BEFORE_ECO): $(BUILD)/grt.def
	@echo "Detailed route of $(LEVEL), log in $(BUILD)/route.log"
	@$(ORFS) do-5_2_route > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	@$(ROUTE_SUMMARY) $(BUILD)/route.log
	@mv $(ORFS_RESULTS)/5_2_route.odb $@

# ECO, run again when its script or margins change
$(BUILD)/eco.key: FORCE
	$(call stamp,$(THREADS) $(ECO_SETTINGS),flow/common/eco.tcl)

$(ORFS_RESULTS)/5_2_route.odb: $(ROUTE_BEFORE_ECO) $(BUILD)/eco.key
	$(call eco_stage,$(VIEW_LIBS_fast))

# Filler cells
$(BUILD)/route.def: $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_route.odb
	@echo "Filler cells of $(LEVEL), log in $(BUILD)/fill.log"
	@$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/fill.log 2>&1 || { tail -30 $(BUILD)/fill.log; exit 1; }
	@LAYOUT_IN=$(ORFS_RESULTS)/5_route.odb LAYOUT_DEF=$(BUILD)/route.tmp.def $(EXPORT) > $(BUILD)/route_export.log 2>&1 \
	  || { tail -30 $(BUILD)/route_export.log; exit 1; }
	@mv $(BUILD)/route.tmp.def $@

# Final database, DEF, netlist and GDS, and the parasitics of each corner,
# which the final timing reads
$(BUILD)/final.gds: $(BUILD)/route.def $(ORFS_RESULTS)/6_final.odb
	@echo "Finish and GDS of $(LEVEL), log in $(BUILD)/final.log"
	@$(ORFS) do-finish do-gds > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	@LAYOUT_IN=$(ORFS_RESULTS)/6_final.odb LAYOUT_DEF=$(BUILD)/final.tmp.def LAYOUT_NETLIST=$(BUILD)/final.v \
	  $(EXPORT) > $(BUILD)/final_export.log 2>&1 || { tail -30 $(BUILD)/final_export.log; exit 1; }
	@LAYOUT_IN=$(ORFS_RESULTS)/6_final.odb EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(BUILD)/final $(LAYOUT_BATCH) flow/common/extract.tcl > $(BUILD)/extract.log 2>&1 \
	  || { tail -30 $(BUILD)/extract.log; exit 1; }
	$(call stage_timing,$(ORFS_RESULTS)/6_final.odb,final,1,$(BUILD)/final_CORNER.spef)
	@mv $(BUILD)/final.tmp.def $(BUILD)/final.def
	@cp $(ORFS_RESULTS)/6_final.gds $@

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.gds ;
endif

include flow/views.mk

# Spare islands of a level: positions, area, the farthest row from an
# island, utilization with and without them, and how each one is wired
SPARE_STAGE ?= final
SPARE_RESET_CELL_tnr_ref = u_reset_sync.u_bypass
SPARE_RESET_CELL_tnr_top = u_core_reset.u_bypass

.PHONY: spare-report
spare-report:
	@$(PYTHON) scripts/spare_report.py --def $(BUILD)/$(SPARE_STAGE).def $(foreach lef,$(LEFS),--lef $(lef)) \
	  --reset-cell $(SPARE_RESET_CELL_$(MODULE)) $(if $(SPARE_USED),--used $(SPARE_USED)) | tee $(BUILD)/spares_$(SPARE_STAGE).txt; \
	  test $${PIPESTATUS[0]} -eq 0

# Power of a level's sign-off run by unit and by kind, from the power
# check's per-instance report. The top counts each partition copy at the
# power of the partition's own run, read from its report beside.
POWER_SIGNOFF ?= build/signoff
POWER_UNIT_DEPTH_tnr_ref = 1
POWER_UNIT_DEPTH_tnr_top = 2

.PHONY: power-units
power-units:
	@$(PYTHON) scripts/power_units.py $(POWER_SIGNOFF)/$(LEVEL)/power/instances.tsv --depth $(POWER_UNIT_DEPTH_$(MODULE))

# Power of u_ref0 on the top's workload, on the partition's own layout,
# beside the partition's own run. POWER_OWN names another folder of that run.
POWER_CROSS = build/signoff/tnr_ref_top_workload
POWER_OWN ?= build/signoff/tnr_ref

.PHONY: power-cross-check
power-cross-check:
	@echo "Power of u_ref0 on the top's workload, log in $(POWER_CROSS).log"
	@mkdir -p build/signoff
	@signoff run signoff/tnr_ref_top_workload.toml --only power --out $(POWER_CROSS) > $(POWER_CROSS).log 2>&1 \
	  || { tail -20 $(POWER_CROSS).log; exit 1; }
	@grep "^PASS\|^FAIL\|^figures" $(POWER_CROSS).log
	@$(PYTHON) scripts/power_cross_check.py $(POWER_OWN) $(POWER_CROSS)

# Registers of 8 bits or more with the share of clock cycles in which each
# takes a new value on the workload: the bench's first run on a flat copy of
# the RTL whose register enables are named, so that the dump holds them. The
# top leaves out the partitions' registers, which the partition's run counts.
ACTIVITY = build/activity/$(LEVEL)
ACTIVITY_CLOCKS = $(CLOCKS)
ACTIVITY_EXCLUDE_tnr_top = rtl/(tnr_ref|ref_[a-z_]+)[.]sv$$
ACTIVITY_BENCH = $(call design_field,[json.load(open(sys.argv[1]))["bench"]["top"]])
ACTIVITY_BENCH_FILES = $(call design_field,json.load(open(sys.argv[1]))["bench"]["files"])
ACTIVITY_PLUSARGS = $(call design_field,json.load(open(sys.argv[1]))["bench"]["plusargs"][:1])
ACTIVITY_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
ACTIVITY_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: register-activity
register-activity:
	@rm -rf $(ACTIVITY) && mkdir -p $(ACTIVITY)
	@echo "Register count of $(LEVEL): flat RTL, log in $(ACTIVITY)/design.log"
	@REGISTER_LIBS="$(ACTIVITY_LIBS)" REGISTER_RTL="$(RTL_FILES)" REGISTER_TOP=$(TOP) REGISTER_OUT=$(ACTIVITY) \
	  yosys -q -c scripts/register_design.tcl > $(ACTIVITY)/design.log 2>&1 || { tail -20 $(ACTIVITY)/design.log; exit 1; }
	@$(PYTHON) scripts/register_activity.py list $(ACTIVITY)/design.json --top $(TOP) --clocks $(ACTIVITY_CLOCKS) \
	  $(if $(ACTIVITY_EXCLUDE_$(LEVEL)),--exclude '$(ACTIVITY_EXCLUDE_$(LEVEL))') \
	  --registers $(ACTIVITY)/registers.json --probed $(ACTIVITY)/probed.json
	@yosys -q -p "read_json $(ACTIVITY)/probed.json; write_verilog -noattr $(ACTIVITY)/probed.v" > $(ACTIVITY)/probed.log 2>&1 \
	  || { tail -20 $(ACTIVITY)/probed.log; exit 1; }
	@{ echo rtl/pkg/tnr_pkg.sv; echo $(ACTIVITY)/probed.v; for file in $(ACTIVITY_BENCH_FILES); do echo $$file; done; } \
	  > $(ACTIVITY)/files.f
	@echo "Workload run of $(ACTIVITY_BENCH) ($(ACTIVITY_PLUSARGS)), log in $(ACTIVITY)/sim.log"
	@$(MAKE) --no-print-directory -s -f tools/simulate.mk sim-four-state SIM_FILES=$(ACTIVITY)/files.f \
	  SIM_MODELS="$(ACTIVITY_MODELS)" SIM_DEFINES=FUNCTIONAL SIM_TOP=$(ACTIVITY_BENCH) SIM_THREADS=$(THREADS) \
	  SIM_PLUSARGS="$(ACTIVITY_PLUSARGS)" SIM_DUMP=$(ACTIVITY)/workload.vcd > $(ACTIVITY)/sim.log 2>&1 \
	  || { tail -20 $(ACTIVITY)/sim.log; exit 1; }
	@grep -q "BENCH PASS" $(ACTIVITY)/sim.log || { tail -20 $(ACTIVITY)/sim.log; echo "the workload run did not pass"; exit 1; }
	@$(PYTHON) scripts/register_activity.py count $(ACTIVITY)/workload.vcd --registers $(ACTIVITY)/registers.json \
	  --scope $(ACTIVITY_BENCH).dut --output $(ACTIVITY)/activity.json | tee $(ACTIVITY)/activity.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	@rm -f $(ACTIVITY)/workload.vcd

# Picture of a level's final layout with its spare islands marked, for the
# run record
.PHONY: spare-picture
spare-picture: $(BUILD)/final.gds
	@mkdir -p runs/$(LEVEL)
	@PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=runs/$(LEVEL)/spares.png PICTURE_PIXELS=480 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/spare_picture.tcl > $(BUILD)/spare_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/spare_picture.log; exit 1; }
	@grep "^picture:" $(BUILD)/spare_picture.log

# Picture of the final layout, 480 pixels high and under 300 KB, for the
# documents
.PHONY: picture
picture: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/final.gds
	@PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ PICTURE_PIXELS=480 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/common/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	@test -s $@ && echo "Picture of $(LEVEL) in $@"

# Wire of the top's main buses by layer at its final route: the read data
# at the partitions' fill pins, the write data at the north ports and the
# current block's SRAM words
.PHONY: bus-layers
bus-layers:
	@test "$(MODULE)" = tnr_top || { echo "bus-layers needs a top level"; exit 1; }
	@BUS_DB=$(ORFS_RESULTS)/6_final.odb $(LAYOUT_BATCH) scripts/bus_layers.tcl > $(BUILD)/bus_layers.log 2>&1 \
	  || { tail -20 $(BUILD)/bus_layers.log; exit 1; }
	@awk '/^bus group:/ {sub(/^bus group: /, ""); group = $$0; if (!(group in nets)) order[++groups] = group; nets[group]++} \
	  /Layer [A-Za-z0-9]+: / {sub(/um$$/, "", $$3); layer = $$2; sub(/:$$/, "", layer); wire[group, layer] += $$3; total[group] += $$3} \
	  END {printf "%-40s %5s %9s %9s %9s %9s %9s %9s\n", "group", "nets", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "total um"; \
	  for (i = 1; i <= groups; i++) {g = order[i]; printf "%-40s %5d %9.0f %9.0f %9.0f %9.0f %9.0f %9.0f\n", g, nets[g], \
	  wire[g, "Metal2"], wire[g, "Metal3"], wire[g, "Metal4"], wire[g, "Metal5"], wire[g, "TopMetal1"], total[g]}}' \
	  $(BUILD)/bus_layers.log | tee $(BUILD)/bus_layers.txt

# Area ledger: the standard-cell area of every routed level of both
# products by kind, fill left out
.PHONY: area-ledger
area-ledger:
	@$(PYTHON) scripts/area_ledger.py $(foreach level,$(LEVELS) $(SQUARE_LEVELS),$(level)=build/$(level)/final.def) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/$(SRAM).lef \
	  --lef build/tnr_ref/views/tnr_ref.lef --lef build/tnr_ref_square/views/tnr_ref_square.lef

# Picture of the whole die for the README, from the merged GDS of a top
# level (tnr_top unless LEVEL names the square one)
PICTURE_TOP = $(if $(filter tnr_top_square,$(LEVEL)),tnr_top_square,tnr_top)
PICTURE_PARTITION = $(subst top,ref,$(PICTURE_TOP))

.PHONY: die-picture
die-picture: build/$(PICTURE_TOP)/final.gds
	@rm -f runs/$(PICTURE_TOP)/die.png
	@mkdir -p runs/$(PICTURE_TOP)
	@klayout -zz -rd gds=$< -rd png=runs/$(PICTURE_TOP)/die.png -rd width=600 -r flow/common/die_picture.py
	@test -s runs/$(PICTURE_TOP)/die.png

# Congestion map of a top's global route, over the spine. The route's
# settings read the spine's width from the level's settings.
PICTURE_SPINE_WIDTH = $(shell sed -n 's/^export SPINE_WIDTH = //p' flow/$(PICTURE_TOP)/config.mk)

.PHONY: congestion-picture
congestion-picture: build/$(PICTURE_TOP)/grt.def
	@mkdir -p runs/$(PICTURE_TOP)
	@PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef \
	  build/$(PICTURE_PARTITION)/views/$(PICTURE_PARTITION).lef" PICTURE_DEF=$< PICTURE_FASTROUTE=flow/tnr_top/fastroute.tcl \
	  SPINE_WIDTH=$(PICTURE_SPINE_WIDTH) PICTURE_PNG=runs/$(PICTURE_TOP)/congestion.png PICTURE_PIXELS=480 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) scripts/congestion_picture.tcl \
	  > build/$(PICTURE_TOP)/congestion_picture.log 2>&1 || { tail -20 build/$(PICTURE_TOP)/congestion_picture.log; exit 1; }
	@test -s runs/$(PICTURE_TOP)/congestion.png && echo "Congestion map of $(PICTURE_TOP) in runs/$(PICTURE_TOP)/congestion.png"

# Every level of both products to GDS from a clean checkout with its
# hand-off views, the partition before the top, then the sign-off command on
# each level, the 137 MHz grade and the project's own checks on each
# product, and the flat die's endpoints at both grades side by side. Every step runs
# whatever the others gave, and a failed one is listed in a file. Keep each
# sign-off run on a line without a recursive make: make -n runs such lines,
# and would start the sign-off runs.
SIGNOFF_FAILED = build/signoff/failed_steps.txt

signoff:
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory handoff-square
	@for level in $(LEVELS) $(SQUARE_LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || echo "signoff $$level" >> $(SIGNOFF_FAILED); \
	done
	@$(MAKE) --no-print-directory grade-137 || echo grade-137 >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory grade-137 GRADE_PRODUCT=square || echo grade-137-square >> $(SIGNOFF_FAILED)
	$(if $(wildcard scripts/checks.mk),@$(MAKE) --no-print-directory own-checks || echo own-checks >> $(SIGNOFF_FAILED))
	$(if $(wildcard scripts/checks.mk),@$(MAKE) --no-print-directory own-checks CHECK_PRODUCT=square \
	  || echo own-checks-square >> $(SIGNOFF_FAILED))
	$(if $(wildcard scripts/checks.mk),@$(MAKE) --no-print-directory grade-compare || echo grade-compare >> $(SIGNOFF_FAILED))
	$(if $(wildcard scripts/checks.mk),@$(MAKE) --no-print-directory grade-compare CHECK_PRODUCT=square \
	  || echo grade-compare-square >> $(SIGNOFF_FAILED))
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed in: $$(paste -s -d ' ' $(SIGNOFF_FAILED))"; exit 1; fi

# The 137 MHz grade on the same layouts: one timing and one power run at
# each level at 7.299 ns, each in its own folder, the top's power with the
# partition's power at that period. The die's power must stay within the
# 137 MHz goal of Release 3.0. The die is then timed flat at 7.299 ns on the
# timing runs' extraction, in both modes at both corners, with the flat
# clock report, as the own checks time it at 6.667 ns. GRADE_PRODUCT=square
# runs the square product's levels. Every step runs whatever the others
# gave, and a failed one is listed in a file; each recursive make stands on
# a line of its own, so that make -n starts no sign-off run.
GRADE_PRODUCT ?= standard
GRADE_SUFFIX = $(if $(filter square,$(GRADE_PRODUCT)),_square)
GRADE_137 = build/grade_137$(if $(GRADE_SUFFIX),/square)
GRADE_137_POWER_MW = 196.9
GRADE_137_FAILED = $(GRADE_137)/failed_steps.txt
GRADE_137_FLAT = CHECK_PRODUCT=$(GRADE_PRODUCT) CHECK_GRADE=_137 CHECKS=$(GRADE_137) \
  CHECK_DATA_tnr_ref=$(GRADE_137)/tnr_ref_timing CHECK_DATA_tnr_top=$(GRADE_137)/tnr_top_timing

.PHONY: grade-137
grade-137:
	@mkdir -p $(GRADE_137) && rm -f $(GRADE_137_FAILED) $(GRADE_137)/figures.txt
	@failed=0; \
	signoff run signoff/tnr_ref$(GRADE_SUFFIX).toml -D grade=_137 --only timing --out $(GRADE_137)/tnr_ref_timing || failed=1; \
	signoff run signoff/tnr_ref$(GRADE_SUFFIX).toml -D grade=_137 --only power --out $(GRADE_137)/tnr_ref_power || failed=1; \
	signoff run signoff/tnr_top$(GRADE_SUFFIX).toml -D grade=_137 -D ref_report=$(GRADE_137)/tnr_ref_power/report.json \
	  --only timing --out $(GRADE_137)/tnr_top_timing || failed=1; \
	signoff run signoff/tnr_top$(GRADE_SUFFIX).toml -D grade=_137 -D ref_report=$(GRADE_137)/tnr_ref_power/report.json \
	  --only power --out $(GRADE_137)/tnr_top_power || failed=1; \
	$(PYTHON) scripts/grade_figures.py --period 7.299 --max-power $(GRADE_137_POWER_MW) \
	  --timing $(GRADE_137)/tnr_ref_timing/report.json $(GRADE_137)/tnr_top_timing/report.json \
	  --power $(GRADE_137)/tnr_top_power/report.json --partition-power $(GRADE_137)/tnr_ref_power/report.json \
	  | tee $(GRADE_137)/figures.txt; \
	test $${PIPESTATUS[0]} -eq 0 -a $$failed -eq 0 || echo "sign-off runs" >> $(GRADE_137_FAILED)
	@$(MAKE) --no-print-directory flat-timing $(GRADE_137_FLAT) || echo "flat timing" >> $(GRADE_137_FAILED)
	@$(MAKE) --no-print-directory clock-report $(GRADE_137_FLAT) || echo "clock report" >> $(GRADE_137_FAILED)
	@for summary in flat_timing clock_report; do \
	  sed -n 's/^\(flat timing\|clock report\) \(func\|shift\) \(slow\|fast\): \(.*\(setup\|insertion delay\|hold buffers [0-9]\).*\)/grade figures: flat \2 \3: \4/p' \
	    $(GRADE_137)/$$summary/summary.txt 2>/dev/null | tee -a $(GRADE_137)/figures.txt; \
	done
	@if [ -s $(GRADE_137_FAILED) ]; then echo "grade-137 failed in: $$(paste -s -d ',' $(GRADE_137_FAILED))"; exit 1; fi
	@echo "grade-137 of the $(GRADE_PRODUCT) product: pass"

# Antenna check of a level's final GDS with a stricter copy of the kit's
# deck, made at run time in the level's build folder. The GDS is not a
# prerequisite, so that the check runs on a copied layout and fails when
# there is none.
ANTENNA_TIMEOUT ?= 5400

.PHONY: antenna-strict
antenna-strict:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/antenna_strict.py --gds $(BUILD)/final.gds --top $(TOP) --work $(BUILD)/antenna_strict \
	  --threads $(THREADS) --timeout $(ANTENNA_TIMEOUT) | tee $(BUILD)/antenna_strict.txt; test $${PIPESTATUS[0]} -eq 0

# Equivalence of the placed netlist with the RTL, in functional mode
EQUIV_DIR = $(realpath build)/$(LEVEL)/equivalence

equivalence: $(BUILD)/place.def
	@echo "Equivalence of the placed $(LEVEL) with its RTL"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH_REFERENCE) -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@cp $(BUILD)/place_functional.v $(EQUIV_DIR)/in/netlist.v
	@cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	@sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|;s|,\]|]|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(CLOCKS),'$(clock)',)|;s|,\]|]|" -e 's|@THREADS@|$(THREADS)|' \
	  $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@if [ $(words $(CLOCKS)) -gt 1 ]; then echo "control_rule: off" >> $(EQUIV_DIR)/job.yaml; fi
	@cd $(EQUIV_DIR) && $(EQUIV_RUN)

# Proofs that a mutant which survives the benches changes nothing at the
# ports of a unit or harness, from reset. MUTANT is a patch of the RTL in a
# folder of tests/cases, whose mutant.mk names the unit or harness
# (MUTANT_TOP), the RTL files that it reads (MUTANT_FILES, below rtl/), any
# harness file (MUTANT_HARNESS) and any module left as a box that is
# compared at its pins (MUTANT_BLACKBOXES). The golden side is the RTL as it
# stands, and the mutant is synthesized as the flow does.
MUTANT ?= tests/cases/current_row_mutant/mutant.patch
MUTANT_NAME = $(notdir $(patsubst %/,%,$(dir $(MUTANT))))
MUTANT_BUILD = build/mutant_proof/$(MUTANT_NAME)
MUTANT_TOP =
MUTANT_FILES =
MUTANT_HARNESS =
MUTANT_BLACKBOXES =
MUTANT_SYNCHRONIZED_CLEARS =
MUTANT_MITER =
MUTANT_BENCH =
MUTANT_ZERO_START =
MUTANT_MODEL_TOP =
MUTANT_MODEL_FILES =
MUTANT_MODEL_HARNESS =
-include $(dir $(MUTANT))mutant.mk
MUTANT_MITER_TOP = $(basename $(notdir $(MUTANT_MITER)))
model_top = $(or $(MUTANT_MODEL_TOP),$(MUTANT_TOP))
model_files = $(or $(MUTANT_MODEL_FILES),$(MUTANT_FILES))
model_harness = $(or $(MUTANT_MODEL_HARNESS),$(MUTANT_HARNESS))

mutant-proof:
	@test -f $(MUTANT) || { echo "no mutant patch at $(MUTANT)"; exit 1; }
	@test -n "$(MUTANT_TOP)" -a -n "$(MUTANT_FILES)" \
	  || { echo "$(dir $(MUTANT))mutant.mk names no unit (MUTANT_TOP) or no RTL files (MUTANT_FILES)"; exit 1; }
	@echo "Proof of the mutant $(MUTANT_NAME) at the ports of $(MUTANT_TOP)"
	@sed -n 1p $(MUTANT)
	@rm -rf $(MUTANT_BUILD) && mkdir -p $(MUTANT_BUILD)/golden $(MUTANT_BUILD)/mutant
	@cp -r rtl $(MUTANT_BUILD)/golden/ && cp -r rtl $(MUTANT_BUILD)/mutant/
	@patch -s -p1 -d $(MUTANT_BUILD)/mutant -i $(abspath $(MUTANT)) || { echo "$(MUTANT) does not apply to the RTL"; exit 1; }
	@$(MAKE) --no-print-directory proof-run PROOF_BUILD=$(MUTANT_BUILD) PROOF_TOP=$(MUTANT_TOP) \
	  PROOF_FILES="$(MUTANT_FILES)" PROOF_HARNESS="$(MUTANT_HARNESS)" PROOF_BLACKBOXES="$(MUTANT_BLACKBOXES)" \
	  PROOF_GOLDEN=golden PROOF_CANDIDATE=mutant PROOF_GOLDEN_NAME="the RTL" \
	  PROOF_SYNCHRONIZED_CLEARS=$(MUTANT_SYNCHRONIZED_CLEARS)

# A harness under the model checker, for a mutant whose proof needs a
# relation that the equivalence checker does not find, such as a state that
# differs only while nothing reads it. MUTANT_MITER holds both sides with
# reset over the first two edges. The case's mutant.mk may name a harness
# of its own for it (MUTANT_MODEL_TOP, MUTANT_MODEL_FILES and
# MUTANT_MODEL_HARNESS). Clock gates and the reset synchronizer's
# multiplexer cell take the models in tests/. Registers without a reset
# start at any value, or at zero on both sides with MUTANT_ZERO_START, as
# the sign-off command's own mutant proofs start.
MUTANT_MODELS = tests/clock_gate_model.sv tests/mux_cell_model.sv
MUTANT_MODEL_BUILD = build/mutant_model/$(MUTANT_NAME)
MUTANT_MODEL = $(MUTANT_MODEL_BUILD)/model
mutant_model_sources = $(filter-out %/clock_gate.sv,$(wildcard $(addprefix $(MUTANT_MODEL_BUILD)/$(1)/rtl/,$(model_files))))
mutant_model_files = $(addprefix $(1)/,$(notdir $(call mutant_model_sources,$(1)) $(MUTANT_MODELS) $(model_harness)))

.PHONY: mutant-model-check mutant-model-run
mutant-model-check:
	@test -f $(MUTANT) || { echo "no mutant patch at $(MUTANT)"; exit 1; }
	@test -n "$(MUTANT_MITER)" || { echo "$(dir $(MUTANT))mutant.mk names no miter (MUTANT_MITER)"; exit 1; }
	@echo "Model check of the mutant $(MUTANT_NAME) in $(MUTANT_MITER_TOP)"
	@sed -n 1p $(MUTANT)
	@rm -rf $(MUTANT_MODEL_BUILD) && mkdir -p $(MUTANT_MODEL_BUILD)/golden $(MUTANT_MODEL_BUILD)/mutant
	@cp -r rtl $(MUTANT_MODEL_BUILD)/golden/ && cp -r rtl $(MUTANT_MODEL_BUILD)/mutant/
	@patch -s -p1 -d $(MUTANT_MODEL_BUILD)/mutant -i $(abspath $(MUTANT)) || { echo "$(MUTANT) does not apply to the RTL"; exit 1; }
	@$(MAKE) --no-print-directory mutant-model-run MUTANT=$(MUTANT)

# Both sides' files in the model folder, then the miter and the proof
mutant-model-run:
	@mkdir -p $(MUTANT_MODEL)/golden $(MUTANT_MODEL)/mutant
	@cp $(call mutant_model_sources,golden) $(MUTANT_MODELS) $(model_harness) $(MUTANT_MODEL)/golden/
	@cp $(call mutant_model_sources,mutant) $(MUTANT_MODELS) $(model_harness) $(MUTANT_MODEL)/mutant/
	@cp $(MUTANT_MITER) $(MUTANT_MODEL)/
	@sed -e 's|@TOP@|$(model_top)|g' -e 's|@MITER@|$(notdir $(MUTANT_MITER))|g' -e 's|@MITER_TOP@|$(MUTANT_MITER_TOP)|g' \
	  -e 's|@GOLDEN_FILES@|$(call mutant_model_files,golden)|' -e 's|@MUTANT_FILES@|$(call mutant_model_files,mutant)|' \
	  -e 's|@START@|$(if $(MUTANT_ZERO_START),memory -nomap\nmemory_map\nzinit -all)|' \
	  tests/mutant_miter.sby > $(MUTANT_MODEL)/miter.sby
	@echo "Miter, log in $(MUTANT_MODEL)/miter.log"
	@# Run ABC with a short TMPDIR, since it can hang on a long one
	@cd $(MUTANT_MODEL) && TMPDIR=/tmp sby -f miter.sby > miter.log 2>&1 \
	  || { tail -20 miter.log; echo failed > verdict; exit 1; }
	@echo "Model check, at most $(MODEL_CHECK_TIMEOUT) s, log in $(MUTANT_MODEL)/model_check.log"
	@cd $(MUTANT_MODEL) && TMPDIR=/tmp timeout --kill-after=30 $(MODEL_CHECK_TIMEOUT) \
	  yosys-abc -c "read_aiger miter/model/design_aiger.aig; fold; strash; scorr; pdr -v" > model_check.log 2>&1; \
	  status=$$?; grep "^Property proved\|was asserted in frame" model_check.log; \
	  if grep -q "^Property proved" model_check.log; then echo equivalent; \
	  elif grep -q "was asserted in frame" model_check.log; then echo different; \
	  elif [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo undecided; else echo failed; fi > verdict; \
	  echo "$(MUTANT_NAME): $$(cat verdict)"; test "$$(cat verdict)" = equivalent

# A surviving mutant that a bench must catch: the bench target named by
# MUTANT_BENCH in the case's mutant.mk runs on a copy of the RTL with the
# mutant in (BENCH_DIR), and some run must end with the bench's own BENCH
# FAIL, not with a simulator that could not run
MUTANT_BENCH_BUILD = build/mutant_bench/$(MUTANT_NAME)

.PHONY: mutant-bench
mutant-bench:
	@test -f $(MUTANT) || { echo "no mutant patch at $(MUTANT)"; exit 1; }
	@test -n "$(MUTANT_BENCH)" || { echo "$(dir $(MUTANT))mutant.mk names no bench (MUTANT_BENCH)"; exit 1; }
	@echo "Bench $(MUTANT_BENCH) on the mutant $(MUTANT_NAME)"
	@sed -n 1p $(MUTANT)
	@rm -rf $(MUTANT_BENCH_BUILD) && mkdir -p $(MUTANT_BENCH_BUILD)
	@cp -r rtl model tests $(MUTANT_BENCH_BUILD)/
	@patch -s -p1 -d $(MUTANT_BENCH_BUILD) -i $(abspath $(MUTANT)) || { echo "$(MUTANT) does not apply to the RTL"; exit 1; }
	@$(MAKE) --no-print-directory $(MUTANT_BENCH) BENCH_DIR=$(MUTANT_BENCH_BUILD) BENCH_LOGS=$(MUTANT_BENCH_BUILD); \
	  caught=$$(grep -l "^BENCH FAIL" $(MUTANT_BENCH_BUILD)/*.log 2> /dev/null | wc -l); \
	  if [ $$caught -gt 0 ]; then echo "$(MUTANT_NAME): caught by $(MUTANT_BENCH) in $$caught runs"; \
	  else echo "$(MUTANT_NAME): no run of $(MUTANT_BENCH) ended with BENCH FAIL"; exit 1; fi

# Every proof of a surviving mutant runs, by the equivalence checker for
# the cases of MUTANT_CASES and by the model checker for those of
# MUTANT_MODEL_CASES, and the summary lists each verdict
MUTANT_CASES = current_row_mutant fill_sign_mutant
MUTANT_MODEL_CASES = part_reset_mutant sum_count_mutant
MUTANT_SUMMARY = build/mutant_proof/summary.txt

.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p build/mutant_proof && rm -f $(MUTANT_SUMMARY)
	@for case in $(MUTANT_CASES); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory mutant-proof MUTANT=tests/cases/$$case/mutant.patch; \
	  verdict=$$(cat build/mutant_proof/$$case/equivalence/verdict 2> /dev/null || echo failed); \
	  echo "$$case equivalence $$verdict $$(( $$(date +%s) - start )) s" >> $(MUTANT_SUMMARY); \
	done
	@for case in $(MUTANT_MODEL_CASES); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory mutant-model-check MUTANT=tests/cases/$$case/mutant.patch; \
	  verdict=$$(cat build/mutant_model/$$case/model/verdict 2> /dev/null || echo failed); \
	  echo "$$case model $$verdict $$(( $$(date +%s) - start )) s" >> $(MUTANT_SUMMARY); \
	done
	@echo "Proofs of surviving mutants:"
	@sed 's/^/  /' $(MUTANT_SUMMARY)
	@undecided=$$(awk '$$3 == "undecided" {print $$1}' $(MUTANT_SUMMARY) | paste -s -d ' '); \
	  test -z "$$undecided" || echo "undecided, so not proved: $$undecided"; \
	  missed=$$(awk '$$3 != "equivalent" {print $$1}' $(MUTANT_SUMMARY) | paste -s -d ' '); \
	  test -z "$$missed" || { echo "mutant proofs failed: $$missed"; exit 1; }

# Proofs from reset at the ports of one unit or harness, between the RTL of
# two releases. Release 2.2's RTL is the main line's at RELEASE_22 with that
# commit's frame-start patch applied: the patch changes top units only, so
# the partition's RTL is the commit's as it stands. Release 3.0's is the RTL
# at RELEASE_30. The proofs of Release 3.0's power changes take Release 2.2
# as the reference and Release 3.0 as the design; those of Release 4.0's
# timing changes take Release 3.0 as the reference and the working RTL as
# the design. PROOF_PATCH is a patch of the design's RTL, for a bad case.
RELEASE_22 = 92b6ad1
RELEASE_22_PATCH = eco/frame_start/rtl.patch
RELEASE_30 = c2d2c92
PROOF_REFERENCE = 22
PROOF_REFERENCE_COMMIT_22 = $(RELEASE_22)
PROOF_REFERENCE_PATCH_22 = $(RELEASE_22_PATCH)
PROOF_DESIGN_COMMIT_22 = $(RELEASE_30)
PROOF_DESIGN_NAME_22 = 30
PROOF_REFERENCE_COMMIT_30 = $(RELEASE_30)
PROOF_REFERENCE_PATCH_30 =
PROOF_DESIGN_COMMIT_30 =
PROOF_DESIGN_NAME_30 = 40
PROOF_OLD = release_$(PROOF_REFERENCE)
PROOF_NEW = release_$(PROOF_DESIGN_NAME_$(PROOF_REFERENCE))
PROOF_OLD_COMMIT = $(PROOF_REFERENCE_COMMIT_$(PROOF_REFERENCE))
PROOF_OLD_PATCH = $(PROOF_REFERENCE_PATCH_$(PROOF_REFERENCE))
PROOF_NEW_COMMIT = $(PROOF_DESIGN_COMMIT_$(PROOF_REFERENCE))
proof_release = Release $(patsubst release_%,%,$(subst 0,.0,$(subst 22,2.2,$(1))))

# Units whose only change from Release 2.2 is clock gating. filter_start
# and fetch_block_counter gained a scan_en port for their gates, so they are
# proved inside top_filter, fetch_sequencer and fetch_vector.
GATING_UNITS = ref_fill tnr_ref top_frame apb_regs fetch_read_data fetch_read_master fetch_sequencer fetch_vector \
  filter_own filter_pack filter_write top_filter

# A unit whose outputs are read only under an enable is proved in a harness
# that shows them only then. A unit whose submodules changed in other ways
# keeps their Release 2.2 files, since those changes have proofs of their own.
GATING_HARNESS_ref_fill = tests/fill_write_harness.sv
GATING_REFERENCE_FILES_tnr_ref = ref_read.sv ref_fill.sv

# The partition clears every register from its reset synchronizer, whose
# output changes after a clock edge. The proof is told so, because at an
# edge that ended the clear ref_config's registers, whose gates are open in
# reset, would take the configuration input registers, which now hold their
# last write where Release 2.2 loaded them in every cycle.
GATING_SYNCHRONIZED_CLEARS_tnr_ref = yes

PROOF_BUDGET = 600
PROOF_PATCH ?=
PROOF_REFERENCE_FILES ?=
PROOF_SYNCHRONIZED_CLEARS ?=
PROOF_STEP ?= proof-run
PROOF_CASE = $(notdir $(patsubst %/,%,$(dir $(PROOF_PATCH))))
PROOF_BUILD = build/proofs/$(or $(PROOF_CASE),$(PROOF_NAME))
PROOF_CLOCKS = clk:7.299 apb_clk:20.0
PROOF_RESETS = rst_n apb_rst_n
PROOF_CONSTANTS = scan_en test_mode
PROOF_SUMMARY = build/proofs/gating_summary.txt
proof_files = $(wildcard $(addprefix $(PROOF_BUILD)/$(1)/rtl/,$(PROOF_FILES))) $(PROOF_HARNESS)

.PHONY: gating-proof gating-proofs read-path-proof read-path-model-check proof proof-run model-check-run

gating-proof:
	@test -n "$(UNIT)" || { echo "gating-proof needs a unit: make gating-proof UNIT=name"; exit 1; }
	@$(MAKE) --no-print-directory proof PROOF_NAME=gating_$(UNIT) PROOF_FILES="pkg/*.sv *.sv" \
	  PROOF_TOP=$(if $(GATING_HARNESS_$(UNIT)),$(basename $(notdir $(GATING_HARNESS_$(UNIT)))),$(UNIT)) \
	  PROOF_HARNESS="$(GATING_HARNESS_$(UNIT))" PROOF_REFERENCE_FILES="$(GATING_REFERENCE_FILES_$(UNIT))" \
	  PROOF_SYNCHRONIZED_CLEARS=$(GATING_SYNCHRONIZED_CLEARS_$(UNIT))

# Every gating proof runs, and the summary lists each verdict
gating-proofs:
	@test -n "$(strip $(GATING_UNITS))" || { echo "GATING_UNITS lists no unit to prove"; exit 1; }
	@mkdir -p build/proofs && rm -f $(PROOF_SUMMARY)
	@for unit in $(GATING_UNITS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory gating-proof UNIT=$$unit; \
	  verdict=$$(cat build/proofs/gating_$$unit/equivalence/verdict 2> /dev/null || echo failed); \
	  echo "$$unit $$verdict $$(( $$(date +%s) - start )) s" >> $(PROOF_SUMMARY); \
	done
	@echo "Gating proofs of Release 3.0 against Release 2.2:"
	@sed 's/^/  /' $(PROOF_SUMMARY)
	@undecided=$$(awk '$$2 == "undecided" {print $$1}' $(PROOF_SUMMARY) | paste -s -d ' '); \
	  test -z "$$undecided" || echo "undecided, so not proved: $$undecided"; \
	  missed=$$(awk '$$2 != "equivalent" {print $$1}' $(PROOF_SUMMARY) | paste -s -d ' '); \
	  test -z "$$missed" || { echo "gating proofs failed: $$missed"; exit 1; }

# Proofs of Release 4.0's timing changes against Release 3.0, for each unit
# whose change keeps its latency. A unit whose submodules changed in ways
# that the benches cover instead keeps their Release 3.0 files: the read
# master allows more bursts outstanding, which changes when it requests.
# With Release 3.0's read master the tag FIFO is 32 deep again, so the
# proof of top_fetch also covers the changed FIFO at every depth that the
# fetch builds.
SPEED_UNITS = top_fetch
SPEED_REFERENCE_FILES_top_fetch = fetch_read_master.sv
SPEED_SUMMARY = build/proofs/speed_summary.txt

.PHONY: speed-proof speed-proofs

speed-proof:
	@test -n "$(UNIT)" || { echo "speed-proof needs a unit: make speed-proof UNIT=name"; exit 1; }
	@$(MAKE) --no-print-directory proof PROOF_REFERENCE=30 PROOF_NAME=speed_$(UNIT) PROOF_FILES="pkg/*.sv *.sv" \
	  PROOF_TOP=$(UNIT) PROOF_REFERENCE_FILES="$(SPEED_REFERENCE_FILES_$(UNIT))"

# Every speed proof runs, and the summary lists each verdict
speed-proofs:
	@mkdir -p build/proofs && rm -f $(SPEED_SUMMARY)
	@for unit in $(SPEED_UNITS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory speed-proof UNIT=$$unit; \
	  verdict=$$(cat build/proofs/speed_$$unit/equivalence/verdict 2> /dev/null || echo failed); \
	  echo "$$unit $$verdict $$(( $$(date +%s) - start )) s" >> $(SPEED_SUMMARY); \
	done
	@echo "Proofs against Release 3.0:"
	@sed 's/^/  /' $(SPEED_SUMMARY)
	@undecided=$$(awk '$$2 == "undecided" {print $$1}' $(SPEED_SUMMARY) | paste -s -d ' '); \
	  test -z "$$undecided" || echo "undecided, so not proved: $$undecided"; \
	  missed=$$(awk '$$2 != "equivalent" {print $$1}' $(SPEED_SUMMARY) | paste -s -d ' '); \
	  test -z "$$missed" || { echo "speed proofs failed: $$missed"; exit 1; }

# The read path from the banks' outputs to the interpolated pixel
read-path-proof:
	@$(MAKE) --no-print-directory proof PROOF_NAME=read_path PROOF_TOP=read_path_harness \
	  PROOF_FILES="clock_gate.sv ref_read.sv ref_interp.sv" PROOF_HARNESS=tests/read_path_harness.sv

# The same read-path harness under the model checker: both releases in one
# miter, reduced by signal correspondence and proved by property-directed
# reachability, which needs no relation between the two designs' registers
MODEL_CHECK_TIMEOUT = 1800

read-path-model-check:
	@$(MAKE) --no-print-directory proof PROOF_NAME=read_path_model PROOF_TOP=read_path_harness PROOF_STEP=model-check-run

model-check-run:
	@rm -rf $(PROOF_BUILD)/model && mkdir -p $(PROOF_BUILD)/model/release_22 $(PROOF_BUILD)/model/release_30
	@for release in release_22 release_30; do \
	  cp $(PROOF_BUILD)/$$release/rtl/ref_read.sv $(PROOF_BUILD)/$$release/rtl/ref_interp.sv tests/clock_gate_model.sv \
	    tests/read_path_harness.sv $(PROOF_BUILD)/model/$$release/; \
	done
	@cp tests/read_path_miter.sv tests/read_path.sby $(PROOF_BUILD)/model/
	@echo "Miter of the read path, log in $(PROOF_BUILD)/model/miter.log"
	@# Run ABC with a short TMPDIR, since it can hang on a long one
	@cd $(PROOF_BUILD)/model && TMPDIR=/tmp sby -f read_path.sby > miter.log 2>&1 \
	  || { tail -20 miter.log; echo failed > verdict; exit 1; }
	@echo "Model check of the read path, at most $(MODEL_CHECK_TIMEOUT) s, log in $(PROOF_BUILD)/model/model_check.log"
	@cd $(PROOF_BUILD)/model && TMPDIR=/tmp timeout --kill-after=30 $(MODEL_CHECK_TIMEOUT) \
	  yosys-abc -c "read_aiger read_path/model/design_aiger.aig; fold; strash; scorr; pdr -v" > model_check.log 2>&1; \
	  status=$$?; grep "^Property proved\|was asserted in frame" model_check.log; \
	  if grep -q "^Property proved" model_check.log; then echo equivalent; \
	  elif grep -q "was asserted in frame" model_check.log; then echo different; \
	  elif [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo undecided; else echo failed; fi > verdict; \
	  echo "read path: $$(cat verdict)"; test "$$(cat verdict)" = equivalent

# Take both versions of the RTL into the proof's folder
proof:
	@echo "Proof of $(PROOF_TOP) in $(call proof_release,$(PROOF_NEW)) against $(call proof_release,$(PROOF_OLD))$(if $(PROOF_PATCH), with $(PROOF_PATCH) applied)"
	@command -v git > /dev/null || { echo "git is missing, so the releases' RTL cannot be read from their commits"; exit 1; }
	@for commit in $(PROOF_OLD_COMMIT) $(PROOF_NEW_COMMIT); do \
	  git rev-parse -q --verify "$$commit^{commit}" > /dev/null \
	    || { echo "commit $$commit of a release is missing from this repository"; exit 1; }; \
	done
	@rm -rf $(PROOF_BUILD) && mkdir -p $(PROOF_BUILD)/$(PROOF_OLD) $(PROOF_BUILD)/$(PROOF_NEW)
	@set -o pipefail; git archive $(PROOF_OLD_COMMIT) rtl $(PROOF_OLD_PATCH) | tar -x -C $(PROOF_BUILD)/$(PROOF_OLD) \
	  || { echo "cannot read rtl $(PROOF_OLD_PATCH) of commit $(PROOF_OLD_COMMIT)"; exit 1; }
	$(if $(PROOF_OLD_PATCH),@patch -s -p1 -d $(PROOF_BUILD)/$(PROOF_OLD) -i $(PROOF_OLD_PATCH) \
	  || { echo "the patch $(PROOF_OLD_PATCH) of commit $(PROOF_OLD_COMMIT) does not apply to its RTL"; exit 1; })
	$(if $(PROOF_NEW_COMMIT),@set -o pipefail; git archive $(PROOF_NEW_COMMIT) rtl | tar -x -C $(PROOF_BUILD)/$(PROOF_NEW) \
	  || { echo "cannot read rtl of commit $(PROOF_NEW_COMMIT)"; exit 1; },@cp -r rtl $(PROOF_BUILD)/$(PROOF_NEW)/)
	@for file in $(PROOF_REFERENCE_FILES); do \
	  echo "$(call proof_release,$(PROOF_OLD))'s rtl/$$file in the design's RTL, as it is proved on its own"; \
	  cp $(PROOF_BUILD)/$(PROOF_OLD)/rtl/$$file $(PROOF_BUILD)/$(PROOF_NEW)/rtl/$$file || exit 1; \
	done
	$(if $(PROOF_PATCH),@patch -s -p1 -d $(PROOF_BUILD)/$(PROOF_NEW) -i $(abspath $(PROOF_PATCH)) \
	  || { echo "$(PROOF_PATCH) does not apply to the RTL"; exit 1; })
	@$(MAKE) --no-print-directory $(PROOF_STEP)

# Reference of the golden side first (the reference release's folder unless
# PROOF_GOLDEN names another), whose inputs give the job its clocks, resets
# and held inputs, then the candidate's synthesis and the proof
PROOF_GOLDEN ?= $(PROOF_OLD)
PROOF_GOLDEN_NAME ?= $(call proof_release,$(PROOF_OLD))
PROOF_CANDIDATE ?= $(PROOF_NEW)
PROOF_BLACKBOXES ?=

proof-run: TOP = $(PROOF_TOP)
proof-run: BUILD = $(PROOF_BUILD)/synth
proof-run: BLACKBOXES = $(PROOF_BLACKBOXES)
proof-run: SCAN_OUTPUTS =
proof-run: FLOW_SDC = $(PROOF_BUILD)/clocks.sdc
proof-run: RTL_FILES = $(call proof_files,$(PROOF_CANDIDATE))
proof-run:
	@test -n "$(call proof_files,$(PROOF_GOLDEN))" -a -n "$(RTL_FILES)" || { echo "no RTL files for $(PROOF_TOP)"; exit 1; }
	@echo "Reference of $(PROOF_GOLDEN_NAME), log in $(PROOF_BUILD)/equivalence/reference.log"
	@mkdir -p $(PROOF_BUILD)/equivalence/in $(BUILD)
	@$(SYNTH_REFERENCE) -o $(PROOF_BUILD)/equivalence/in/reference.v $(call proof_files,$(PROOF_GOLDEN)) \
	  > $(PROOF_BUILD)/equivalence/reference.log 2>&1 || { tail -20 $(PROOF_BUILD)/equivalence/reference.log; exit 1; }
	@inputs=$$(sed -n 's/^ *input \(\[[0-9:]*\] \)\{0,1\}\([A-Za-z0-9_]*\);$$/\2/p' $(PROOF_BUILD)/equivalence/in/reference.v); \
	  test -n "$$inputs" || { echo "no inputs read from the reference of $(PROOF_TOP)"; exit 1; }; \
	  clocks=; resets=; constants=; : > $(FLOW_SDC); \
	  for clock in $(PROOF_CLOCKS); do \
	    name=$${clock%%:*}; grep -qx $$name <<< "$$inputs" || continue; \
	    clocks="$$clocks'$$name', "; \
	    echo "create_clock -name $$name -period $${clock#*:} [get_ports $$name]" >> $(FLOW_SDC); \
	  done; \
	  for name in $(PROOF_RESETS); do grep -qx $$name <<< "$$inputs" && resets="$$resets$$name: 0, "; done; \
	  for name in $(PROOF_CONSTANTS); do grep -qx $$name <<< "$$inputs" && constants="$$constants$$name: 0, "; done; \
	  test -n "$$clocks" || { echo "$(PROOF_TOP) has none of the clocks $(PROOF_CLOCKS)"; exit 1; }; \
	  echo "$(PROOF_TOP): clocks $${clocks%, }, resets $${resets%, }, held $${constants%, }"; \
	  sed -e 's|@TOP@|$(PROOF_TOP)|' -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|;s|,\]|]|" \
	    -e "s|@CLOCKS@|$${clocks%, }|" -e "s|@RESETS@|$${resets%, }|" -e "s|@CONSTANTS@|$${constants%, }|" \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(PROOF_BUDGET)|' $(EQUIV_PROOF_JOB) > $(PROOF_BUILD)/equivalence/job.yaml; \
	  if [ $$(grep -c create_clock $(FLOW_SDC)) -gt 1 ]; then echo "control_rule: off" >> $(PROOF_BUILD)/equivalence/job.yaml; fi
	$(if $(PROOF_SYNCHRONIZED_CLEARS),@echo "$(EQUIV_SYNCHRONIZED_CLEARS)" >> $(PROOF_BUILD)/equivalence/job.yaml)
	@echo "Synthesis of the candidate $(PROOF_TOP), log in $(BUILD)/synth.log"
	@$(SYNTH_RUN) > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth_results.txt
	@cp $(BUILD)/synth.v $(PROOF_BUILD)/equivalence/in/netlist.v
	@cp -r $(BUILD)/stages $(PROOF_BUILD)/equivalence/in/stages
	@echo "Equivalence from reset, log in $(PROOF_BUILD)/equivalence/run.log"
	@cd $$(realpath $(PROOF_BUILD)/equivalence) && $(EQUIV_PROOF_RUN)

# Placed timing: setup at the slow corner and hold at the fast one, in
# functional mode
timing: $(BUILD)/place.def
	@for corner in slow fast; do \
	  libs="$(VIEW_LIBS_slow)"; [ $$corner = fast ] && libs="$(VIEW_LIBS_fast)"; \
	  TIMING_CORNER=$$corner TIMING_LIBS="$$libs" LAYOUT_IN=$(ORFS_RESULTS)/3_place.odb TIMING_SDC=$(FLOW_SDC) \
	    TIMING_RC=$(PLATFORM_DIR)/setRC.tcl $(LAYOUT_BATCH) flow/common/report_timing.tcl > $(BUILD)/timing_$$corner.txt 2>&1 \
	    || { tail -20 $(BUILD)/timing_$$corner.txt; exit 1; }; \
	  $(TIMING_SUMMARY) $(BUILD)/timing_$$corner.txt; \
	done

# Stall cases of the partition's read path, with results checked against
# the model
.PHONY: ref-stall
ref-stall:
	@$(MAKE) --no-print-directory sim-four-state SIM_FILES=tests/ref_stall.f SIM_DEFINES=FUNCTIONAL SIM_TOP=ref_stall_tb

# Power-up of the partition from random starts: reset and pix_run low from
# time zero, so that no clear sees an edge, then idle running and two blocks
# against the model. The first runs bypass the reset synchronizer, as test
# mode does, so that the partition's own clears see no edge either.
REF_POWER_UP_RUNS = 1:+bypass 2:+bypass 3:+bypass 4:+bypass 5: 6:
BENCH_DIR = .
BENCH_LOGS = build

.PHONY: ref-power-up
ref-power-up:
	@failed=0; \
	for run in $(REF_POWER_UP_RUNS); do \
	  seed=$${run%%:*}; options=$${run#*:}; \
	  if $(MAKE) --no-print-directory -C $(BENCH_DIR) -f $(abspath tools/simulate.mk) sim-four-state \
	    SIM_FILES=tests/ref_power_up.f SIM_DEFINES=FUNCTIONAL SIM_TOP=ref_power_up_tb SIM_THREADS=1 \
	    SIM_SEED=$$seed SIM_RANDOM_START=tnr_ref SIM_PLUSARGS="$$options +seed=$$seed" \
	    > $(abspath $(BENCH_LOGS))/ref_power_up_$$seed.log 2>&1 && grep -q "^BENCH PASS" $(abspath $(BENCH_LOGS))/ref_power_up_$$seed.log; \
	  then echo "power-up run seed $$seed $$options: pass"; \
	  else echo "power-up run seed $$seed $$options: FAIL, log in $(BENCH_LOGS)/ref_power_up_$$seed.log"; \
	    grep -m 3 "ERROR\|Error" $(abspath $(BENCH_LOGS))/ref_power_up_$$seed.log | sed 's/^/  /'; failed=$$((failed + 1)); fi; \
	done; \
	echo "power-up runs: $$failed of $(words $(REF_POWER_UP_RUNS)) failed"; test $$failed -eq 0

# Protocol benches: each run SEED:PLUSARGS, with commas between plusargs,
# runs tests/NAME.f in BENCH_DIR with its log in PROTOCOL_LOGS. A run passes
# when the simulator exits 0, so that no assertion or $$error fired, and the
# bench's own checks end with BENCH PASS.
# $(call protocol_runs,NAME,RUNS)
PROTOCOL_LOGS = build/protocol_tests

define protocol_runs
	@mkdir -p $(PROTOCOL_LOGS); failed=0; index=0; \
	for run in $(2); do \
	  index=$$((index + 1)); seed=$${run%%:*}; options=$${run#*:}; options=$${options//,/ }; \
	  log=$(abspath $(PROTOCOL_LOGS))/$(1)_$$index.log; start=$$(date +%s); \
	  echo "$(1) run $$index: seed $$seed $$options"; \
	  if $(MAKE) --no-print-directory -C $(BENCH_DIR) -f $(abspath tools/simulate.mk) sim-four-state \
	    SIM_FILES=tests/$(1).f SIM_DEFINES=FUNCTIONAL SIM_TOP=$(1)_tb SIM_THREADS=1 SIM_SEED=$$seed \
	    SIM_PLUSARGS="$$options +seed=$$seed" > $$log 2>&1 && grep -q "^BENCH PASS" $$log; \
	  then echo "$(1) run $$index: pass in $$(( $$(date +%s) - start )) s"; \
	  else echo "$(1) run $$index: FAIL in $$(( $$(date +%s) - start )) s, log in $$log"; \
	    grep -m 3 "ERROR\|Error" $$log | sed 's/^/  /'; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "$(1): PASS, $(words $(2)) runs"; \
	else echo "$(1): FAIL, $$failed of $(words $(2)) runs"; exit 1; fi
endef

# Write data ahead of its address: a write slave that raises wr_awready only
# after a beat, or the last beat, of the burst whose address waits, and two
# frames, the second with rows split at 4 KB and held by STOP for a while,
# every byte written checked against the model
WRITE_ORDER_RUNS = 1: 2:+address_wait=last

.PHONY: write-order
write-order:
	$(call protocol_runs,write_order,$(WRITE_ORDER_RUNS))

# Partition reset sweep: a reset of one cycle in each cycle 0 to
# REF_LATENCY of a block, and of 2, 3 and 8 cycles in three of them, each
# followed by blocks against the model, through the reset synchronizer and
# with it bypassed
REF_RESET_SWEEP_RUNS = 1: 2:+bypass

.PHONY: ref-reset-sweep
ref-reset-sweep:
	$(call protocol_runs,ref_reset_sweep,$(REF_RESET_SWEEP_RUNS))

# Test-mode reset sweep of the top: a reset in each cycle 0 to REF_LATENCY
# of a partition's block, one clk period long in one run and the
# specification's minimum of 8 periods in the other, each followed by a
# frame against the model
TOP_RESET_SWEEP_RUNS = 1: 2:+reset_cycles=8

.PHONY: top-reset-sweep
top-reset-sweep:
	$(call protocol_runs,top_reset_sweep,$(TOP_RESET_SWEEP_RUNS))

# Power estimate of a layout stage (cts, grt or final) at the typical
# corner, for judging a change to the flow. It is no sign-off figure. The
# activity comes from a sign-off run's annotation, named by POWER_ACTIVITY,
# and is copied into a plain list of names, densities and duties.
POWER_STAGE ?= final
POWER_DB_cts = 4_cts
POWER_DB_grt = 5_1_grt
POWER_DB_final = 6_final
POWER_PARASITICS_cts = placement
POWER_PARASITICS_grt = global_routing
POWER_PARASITICS_final = $(abspath $(BUILD)/final_typ.spef)
POWER_ACTIVITY ?= build/signoff/$(LEVEL)/activity/activity.tcl
POWER_OUT = $(BUILD)/power_$(POWER_STAGE).txt

.PHONY: power-estimate
power-estimate:
	@test -n "$(POWER_DB_$(POWER_STAGE))" || { echo "POWER_STAGE must be cts, grt or final"; exit 1; }
	@test -f $(POWER_ACTIVITY) || { echo "No activity annotation at $(POWER_ACTIVITY)"; exit 1; }
	@echo "Power estimate of $(LEVEL) at $(POWER_STAGE), in $(POWER_OUT)"
	@sed -n 's/^set "::so::activity(\(.*\))" {\([^ ]*\) \([^ ]*\)}$$/\1 \2 \3/p' $(POWER_ACTIVITY) \
	  | sed 's/\\\([][$$]\)/\1/g' > $(BUILD)/power_activity.txt
	@LAYOUT_IN=$(ORFS_RESULTS)/$(POWER_DB_$(POWER_STAGE)).odb POWER_LIBS="$(VIEW_LIBS_typ)" POWER_SDC=$(FLOW_SDC) \
	  POWER_RC=$(PLATFORM_DIR)/setRC.tcl POWER_PARASITICS=$(POWER_PARASITICS_$(POWER_STAGE)) \
	  POWER_ACTIVITY=$(BUILD)/power_activity.txt $(FLOW_ENV) $(LAYOUT_BATCH) scripts/power_estimate.tcl > $(POWER_OUT) 2>&1 \
	  || { tail -20 $(POWER_OUT); exit 1; }
	@grep "^power:" $(POWER_OUT)

# Constraints and taps before routing, judged by the sign-off command
early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out build/ci/early_$(LEVEL)

# Floorplan and scan targets of the placed partition
check-floorplan: $(BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place.def --config flow/$(LEVEL)/config.mk \
	  $(foreach lef,$(LEFS),--lef $(lef))

# Continuous integration: every step runs, and the summary counts them. The
# read-path proofs run outside it, as they take ten minutes or more, and so
# do the mutant proofs that end undecided (the partition as the top reads it
# for mutants 27, 103 and 108, and the residual window for 103 and 108).
CI = build/ci
define ci_step
	@start=$$(date +%s); \
	if $(2) > $(CI)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) ($$(( $$(date +%s) - start )) s)" | tee -a $(CI)/results.txt; \
	if [ $$result = FAIL ]; then tail -25 $(CI)/$(1).log | sed 's/^/  | /'; fi
endef

test:
	@rm -rf $(CI) && mkdir -p $(CI)
	$(call ci_step,bench_tnr_ref,signoff run signoff/tnr_ref.toml --only $(BENCH_CHECKS) --out $(CI)/bench_tnr_ref)
	$(call ci_step,ref_stall,$(MAKE) --no-print-directory ref-stall)
	$(call ci_step,bench_tnr_top,signoff run signoff/tnr_top.toml --only $(BENCH_CHECKS) --out $(CI)/bench_tnr_top)
	$(call ci_step,read_latency_108,$(MAKE) --no-print-directory -s -f tools/simulate.mk sim-four-state \
	  SIM_FILES=tests/read_latency.f SIM_DEFINES=FUNCTIONAL SIM_TOP=read_latency_tb SIM_PLUSARGS=+read_latency=108)
	$(call ci_step,flow_tnr_ref,$(MAKE) --no-print-directory place LEVEL=tnr_ref)
	$(call ci_step,equivalence_tnr_ref,$(MAKE) --no-print-directory equivalence LEVEL=tnr_ref)
	$(call ci_step,mutant_proofs,$(MAKE) --no-print-directory mutant-proofs)
	$(call ci_step,mutant_proof_bad_case,tests/cases/mutant_proof_bad/run)
	$(call ci_step,fill_sign_bad_case,tests/cases/fill_sign_bad/run)
	$(call ci_step,sequencer_harness_bad_case,tests/cases/sequencer_harness_bad/run)
	$(call ci_step,partition_harness_bad_case,tests/cases/partition_harness_bad/run)
	$(call ci_step,ref_power_up,$(MAKE) --no-print-directory ref-power-up)
	$(call ci_step,write_order,$(MAKE) --no-print-directory write-order)
	$(call ci_step,write_order_bad_case,tests/cases/write_order_bad/run)
	$(call ci_step,ref_reset_sweep,$(MAKE) --no-print-directory ref-reset-sweep)
	$(call ci_step,ref_reset_sweep_bad_case,tests/cases/ref_reset_sweep_bad/run)
	$(call ci_step,top_reset_sweep,$(MAKE) --no-print-directory top-reset-sweep)
	$(call ci_step,top_reset_sweep_bad_case,tests/cases/top_reset_sweep_bad/run)
	$(call ci_step,sum_count_mutant_bench,$(MAKE) --no-print-directory mutant-bench MUTANT=tests/cases/sum_count_mutant/mutant.patch)
	$(call ci_step,residual_gate_mutant_bench,$(MAKE) --no-print-directory mutant-bench MUTANT=tests/cases/residual_gate_mutant/mutant.patch)
	$(call ci_step,mutant_bench_bad_case,tests/cases/mutant_bench_bad/run)
	$(call ci_step,gating_proofs,$(MAKE) --no-print-directory gating-proofs)
	$(call ci_step,gating_proof_bad_case,tests/cases/gating_proof_bad/run)
	$(call ci_step,read_path_bad_case,tests/cases/read_path_bad/run)
	$(call ci_step,speed_proofs,$(MAKE) --no-print-directory speed-proofs)
	$(call ci_step,speed_proof_bad_case,tests/cases/speed_proof_bad/run)
	$(call ci_step,views_tnr_ref,$(MAKE) --no-print-directory abstract LEVEL=tnr_ref)
	$(call ci_step,early_tnr_ref,$(MAKE) --no-print-directory early LEVEL=tnr_ref)
	$(call ci_step,early_tnr_top,$(MAKE) --no-print-directory early LEVEL=tnr_top)
	$(call ci_step,floorplan_tnr_ref,$(MAKE) --no-print-directory check-floorplan LEVEL=tnr_ref)
	$(call ci_step,floorplan_bad_case,tests/cases/floorplan_bad/run)
	$(call ci_step,flow_tnr_ref_square,$(MAKE) --no-print-directory place LEVEL=tnr_ref_square)
	$(call ci_step,floorplan_tnr_ref_square,$(MAKE) --no-print-directory check-floorplan LEVEL=tnr_ref_square)
	$(call ci_step,early_tnr_ref_square,$(MAKE) --no-print-directory early LEVEL=tnr_ref_square)
	$(call ci_step,views_tnr_ref_square,$(MAKE) --no-print-directory abstract LEVEL=tnr_ref_square)
	$(call ci_step,early_tnr_top_square,$(MAKE) --no-print-directory early LEVEL=tnr_top_square)
	$(call ci_step,floorplan_stacked_bad_case,tests/cases/floorplan_stacked_bad/run)
	$(call ci_step,top_floorplan_bad_case,tests/cases/top_floorplan_bad/run)
	$(call ci_step,handoff_sdc_bad_case,tests/cases/handoff_sdc_bad/run)
	$(call ci_step,spares_bad_case,tests/cases/spares_bad/run)
	$(call ci_step,mask_compare_bad_case,tests/cases/mask_compare_bad/run)
	$(call ci_step,power_units_bad_case,tests/cases/power_units_bad/run)
	$(call ci_step,antenna_strict_bad_case,tests/cases/antenna_strict_bad/run)
	$(call ci_step,power_cross_check_bad_case,tests/cases/power_cross_check_bad/run)
	$(call ci_step,grade_figures_bad_case,tests/cases/grade_figures_bad/run)
	$(call ci_step,flat_timing_bad_case,FLAT_RUN="$(LAYOUT_BATCH)" tests/cases/flat_timing_bad/run)
	$(call ci_step,clock_report_bad_case,FLAT_RUN="$(LAYOUT_BATCH)" tests/cases/clock_report_bad/run)
	$(call ci_step,grade_compare_bad_case,tests/cases/grade_compare_bad/run)
	@passed=$$(grep -c '^PASS' $(CI)/results.txt); failed=$$(grep -c '^FAIL' $(CI)/results.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(BUILD)

FORCE:
