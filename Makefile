# Jaconet-TNR build

LEVEL ?= tnr_ref
LEVELS = tnr_ref tnr_top
THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SIGNOFF_DIR ?= /opt/signoff
PYTHON ?= python3

SHELL := /bin/bash
.SUFFIXES:
.PHONY: all synth floorplan place final abstract timing equivalence early check-floorplan test signoff views clean FORCE
all: place

BUILD = build/$(LEVEL)
TOP = $(LEVEL)

# Kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(EXTRA_SLOW_LIBS) \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(SRAM).lef $(EXTRA_LEFS)

# Design description of the level
design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join($(1)))' designs/$(LEVEL).json)
RTL_FILES ?= $(wildcard $(call design_field,json.load(open(sys.argv[1]))["files"]))
CLOCKS = $(call design_field,c["port"] for c in json.load(open(sys.argv[1]))["clocks"])

# Settings of each level
FLOW_SDC = constraints/$(LEVEL)_func.sdc
SDC_FILES = $(wildcard constraints/$(LEVEL)_*.sdc)
FLOW_ENV = TNR_TEST_INPUTS_FREE=1
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
BLACKBOXES_tnr_top = tnr_ref
BLACKBOXES = $(BLACKBOXES_$(LEVEL))
SCAN_OUTPUTS = scan_out
EARLY_INPUT_tnr_ref = $(BUILD)/place.def
EARLY_INPUT_tnr_top = $(BUILD)/synth.v
EARLY_INPUT = $(EARLY_INPUT_$(LEVEL))
BENCH_CHECKS = lock,design,bench

include tools/tools.mk
-include tools/simulate.mk
-include flow/tnr_top/top.mk

# Stamps that change only with the content of a stage's inputs:
# $(call stamp,settings,files)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

FLOW_FILES = $(wildcard flow/$(LEVEL)/*) $(wildcard flow/common/*) $(SDC_FILES) tools/tools.mk

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.key: FORCE $(EXTRA_SLOW_LIBS) $(EXTRA_LEFS)
	$(call stamp,$(TOP) $(SYNTH_DONT_USE) $(BLACKBOXES) $(FLOW_ENV),$(RTL_FILES) $(SDC_FILES) \
	  $(SLOW_LIBS) $(LEFS) tools/synth.tcl tools/tools.mk)

$(BUILD)/synth.v: $(BUILD)/synth.key
	@echo "Synthesis of $(LEVEL): $(words $(RTL_FILES)) files, log in $(BUILD)/synth.log"
	@test -n "$(RTL_FILES)" || { echo "No RTL files for $(LEVEL)"; exit 1; }
	@$(FLOW_ENV) $(SYNTH_RUN) > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth_results.txt

# Layout through the ORFS flow, on our netlist and hooks
ORFS_WORK = $(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
  NUM_CORES=$(THREADS) $(ORFS_TOOLS)
EXPORT = $(LAYOUT_BATCH) flow/common/export.tcl

floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/place.def

$(BUILD)/layout.key: FORCE $(BUILD)/synth.v
	$(call stamp,$(THREADS),$(BUILD)/synth.v $(FLOW_FILES))

$(BUILD)/floorplan.def: $(BUILD)/layout.key $(BUILD)/synth.v
	@echo "Floorplan of $(LEVEL), logs in $(ORFS_WORK)/logs"
	@rm -rf $(ORFS_WORK)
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

# Clock tree, routing and the final database
final: $(BUILD)/final.def

$(BUILD)/final.def: $(BUILD)/place.def
	@echo "Clock tree, routing and finish of $(LEVEL), logs in $(ORFS_WORK)/logs"
	@$(ORFS) do-cts do-route do-finish do-gds > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	@LAYOUT_IN=$(ORFS_RESULTS)/6_final.odb LAYOUT_DEF=$(BUILD)/final.tmp.def LAYOUT_NETLIST=$(BUILD)/final.v \
	  $(EXPORT) > $(BUILD)/final_export.log 2>&1 || { tail -30 $(BUILD)/final_export.log; exit 1; }
	@cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds
	@mv $(BUILD)/final.tmp.def $@

# Timing views and abstract of a partition for the top, one corner a session,
# from its placed database unless ABSTRACT_STAGE=final
ABSTRACT_STAGE ?= place
ABSTRACT_DB_place = 3_place
ABSTRACT_DB_final = 6_final
VIEWS = $(BUILD)/views
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
VIEW_CORNERS = slow fast typ

abstract: $(VIEWS)/$(LEVEL).lef

$(VIEWS)/$(LEVEL).lef: $(BUILD)/$(ABSTRACT_STAGE).def
	@echo "Views of $(LEVEL) from its $(ABSTRACT_STAGE) database"
	@mkdir -p $(VIEWS)
	@for corner in $(VIEW_CORNERS); do \
	  libs="$(VIEW_LIBS_slow)"; lef=; \
	  [ $$corner = slow ] && lef=VIEW_LEF=$(VIEWS)/$(LEVEL).tmp.lef; \
	  [ $$corner = fast ] && libs="$(VIEW_LIBS_fast)"; \
	  [ $$corner = typ ] && libs="$(VIEW_LIBS_typ)"; \
	  env TNR_VIEW_WITHOUT_DRIVERS=1 VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_SDC=$(FLOW_SDC) \
	    VIEW_RC=$(PLATFORM_DIR)/setRC.tcl VIEW_CLOCK_TREE=$(if $(filter final,$(ABSTRACT_STAGE)),1,0) \
	    LAYOUT_IN=$(ORFS_RESULTS)/$(ABSTRACT_DB_$(ABSTRACT_STAGE)).odb VIEW_LIB=$(VIEWS)/$(LEVEL)_$$corner.lib $$lef \
	    $(LAYOUT_BATCH) flow/common/abstract.tcl > $(VIEWS)/$$corner.log 2>&1 || { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	@mv $(VIEWS)/$(LEVEL).tmp.lef $@

# A level that holds the partition builds its views first
ifneq ($(LEVEL),tnr_ref)
build/tnr_ref/views/%:
	@$(MAKE) --no-print-directory abstract LEVEL=tnr_ref
endif

# Hand-off views of the finished level
HANDOFF = build/handoff/$(LEVEL)

views: $(BUILD)/final.def
	@$(MAKE) --no-print-directory abstract ABSTRACT_STAGE=final
	@mkdir -p $(HANDOFF)
	@cp $(BUILD)/final.gds $(BUILD)/final.v $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_*.lib $(SDC_FILES) $(HANDOFF)/
	@cp $(ORFS_RESULTS)/6_final.spef $(HANDOFF)/$(LEVEL).spef 2>/dev/null || echo "views: no SPEF from the flow yet"
	@ls $(HANDOFF)

# Every level to GDS, then the sign-off command on each
signoff:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory final LEVEL=$$level || exit 1; done
	@for level in $(LEVELS); do signoff run signoff/$$level.toml --out build/signoff/$$level; done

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

# Constraints and taps before routing, judged by the sign-off command
early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out build/ci/early_$(LEVEL)

# Floorplan and scan targets of the placed partition
check-floorplan: $(BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place.def --config flow/$(LEVEL)/config.mk \
	  $(foreach lef,$(LEFS),--lef $(lef))

# Continuous integration: every step runs, and the summary counts them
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
	$(call ci_step,bench_tnr_top,signoff run signoff/tnr_top.toml --only $(BENCH_CHECKS) --out $(CI)/bench_tnr_top)
	$(call ci_step,flow_tnr_ref,$(MAKE) --no-print-directory place LEVEL=tnr_ref)
	$(call ci_step,equivalence_tnr_ref,$(MAKE) --no-print-directory equivalence LEVEL=tnr_ref)
	$(call ci_step,views_tnr_ref,$(MAKE) --no-print-directory abstract LEVEL=tnr_ref)
	$(call ci_step,early_tnr_ref,$(MAKE) --no-print-directory early LEVEL=tnr_ref)
	$(call ci_step,early_tnr_top,$(MAKE) --no-print-directory early LEVEL=tnr_top)
	$(call ci_step,floorplan_tnr_ref,$(MAKE) --no-print-directory check-floorplan LEVEL=tnr_ref)
	$(call ci_step,floorplan_bad_case,tests/cases/floorplan_bad/run)
	@passed=$$(grep -c '^PASS' $(CI)/results.txt); failed=$$(grep -c '^FAIL' $(CI)/results.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(BUILD)

FORCE:
