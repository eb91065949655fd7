# Checks that the sign-off command leaves to the project

checks_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
ifndef LAYOUT_BATCH
include tools/tools.mk
endif

CHECK_THREADS = 4

# Levels under check, whose build and sign-off folders carry their names.
# CHECK_PRODUCT=square takes the square outline's partition and top.
CHECK_PRODUCT ?= standard
CHECK_SUFFIX = $(if $(filter square,$(CHECK_PRODUCT)),_square)
CHECK_TOP ?= tnr_top$(CHECK_SUFFIX)
CHECK_PARTITION ?= tnr_ref$(CHECK_SUFFIX)
CHECK_DESIGN ?= designs/tnr_top.json
ifeq ($(CHECK_TOP),tnr_top)
CHECKS = build/checks
else
CHECKS = build/checks/$(CHECK_TOP)
endif
check_folder = $(if $(filter tnr_top,$(1)),$(CHECK_TOP),$(if $(filter tnr_ref,$(1)),$(CHECK_PARTITION),$(1)))

# Data of each level: final (routed, and extracted by the sign-off run),
# routed (the same layout as the flow extracted it), or the database after
# placement or clock tree with parasitics estimated from the placement.
# Placed data is timed with ideal clocks.
CHECK_STAGE ?= final
CHECK_STAGE_tnr_ref ?= $(CHECK_STAGE)
CHECK_STAGE_tnr_top ?= $(CHECK_STAGE)
CHECK_DB_place = 3_place
CHECK_DB_cts = 4_cts
check_data = $(if $(filter final,$(CHECK_STAGE_$(1))),build/signoff/$(call check_folder,$(1)),$(CHECKS)/$(CHECK_STAGE_$(1))/$(call check_folder,$(1)))
CHECK_DATA_tnr_ref ?= $(call check_data,tnr_ref)
CHECK_DATA_tnr_top ?= $(call check_data,tnr_top)
CHECK_PREPARED = $(foreach level,tnr_ref tnr_top,$(if $(filter-out final,$(CHECK_STAGE_$(level))),$(CHECK_DATA_$(level))/layout/final.v))
CHECK_ESTIMATED = $(filter place cts,$(CHECK_STAGE_tnr_ref) $(CHECK_STAGE_tnr_top))

# Netlists for the scan shift: the flow's final one, or that of the estimate
check_netlist = $(if $(filter final routed,$(CHECK_STAGE_$(1))),build/$(call check_folder,$(1))/final.v,$(CHECK_DATA_$(1))/layout/final.v)

# A changed top starts from the routed database, so it has no placed data
ifneq ($(CHECK_TOP),tnr_top$(CHECK_SUFFIX))
ifneq ($(filter-out final routed,$(CHECK_STAGE_tnr_top)),)
$(error $(CHECK_TOP) has only routed data: CHECK_STAGE_tnr_top must be final or routed)
endif
endif

# Cell views, and the libraries of each corner
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CHECK_LIBS_slow = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECK_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CHECK_LIBS_fast = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHECK_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# Grade of the flat runs and the clock report: the 150 MHz grade by
# default, CHECK_GRADE=_137 for the requirements' 137 MHz clock. Each
# grade's functional constraints give the core clock its period, which the
# runs confirm; scan shift has the same constraints at both grades.
CHECK_GRADE ?=
CHECK_PERIOD_ = 6.667
CHECK_PERIOD__137 = 7.299
CHECK_PERIOD = $(CHECK_PERIOD_$(CHECK_GRADE))
ifeq ($(CHECK_PERIOD),)
$(error CHECK_GRADE must be empty or _137, not $(CHECK_GRADE))
endif

# Every setup endpoint of the flat die in functional mode at the slow
# corner, listed with its slack, so that the grades can be compared
CHECK_ENDPOINT_SLACK = 1000

# Settings of every flat run
CHECK_FLAT = FLAT_SDC_func=constraints/tnr_top_func$(CHECK_GRADE).sdc FLAT_SDC_shift=constraints/tnr_top_shift.sdc \
  FLAT_PERIOD=$(CHECK_PERIOD) FLAT_RUN="$(LAYOUT_BATCH)" FLAT_TOP=tnr_top FLAT_PARTITION=tnr_ref \
  FLAT_TOP_DIR=$(CHECK_DATA_tnr_top) FLAT_PARTITION_DIR=$(CHECK_DATA_tnr_ref) FLAT_LEFS="$(CHECK_LEFS)" \
  FLAT_LIBS_slow="$(CHECK_LIBS_slow)" FLAT_LIBS_fast="$(CHECK_LIBS_fast)" \
  FLAT_SPEF_slow=slow_1p08V_125C.spef FLAT_SPEF_fast=fast_1p32V_m40C.spef \
  FLAT_IDEAL_CLOCKS=$(if $(filter place,$(CHECK_STAGE_tnr_ref) $(CHECK_STAGE_tnr_top)),1,0) \
  FLAT_ESTIMATED=$(if $(CHECK_ESTIMATED),1,0)

.PHONY: scan-shift flat-timing clock-report reset-xcheck ref-gate-xcheck spares own-checks check-bad-cases

# Scan shift through every chain of each level
scan-shift: $(CHECK_PREPARED)
	@failed=0; \
	scripts/scan_shift.sh $(CHECKS)/scan_shift/tnr_ref tnr_ref $(call check_netlist,tnr_ref) || failed=1; \
	scripts/scan_shift.sh $(CHECKS)/scan_shift/tnr_top tnr_top $(call check_netlist,tnr_top) \
	  tnr_ref $(call check_netlist,tnr_ref) || failed=1; \
	exit $$failed

# Netlist and estimated parasitics of a level before routing
define check_estimate_rule
$(CHECKS)/$(2)/$(1)/layout/final.v: override THREADS = $(CHECK_THREADS)
$(CHECKS)/$(2)/$(1)/layout/final.v: build/$(call check_folder,$(1))/orfs/results/ihp-sg13g2/$(call check_folder,$(1))/base/$(CHECK_DB_$(2)).odb
	@echo "Netlist and parasitic estimate of $(1) after $(2), for the checks"
	@mkdir -p $(CHECKS)/$(2)
	@FLAT_LIBS="$(CHECK_LIBS_slow) $(3)" FLAT_DB=$$< FLAT_RC=$(CHECK_PLATFORM)/setRC.tcl \
	  FLAT_OUT=$(CHECKS)/$(2)/$(1) $$(LAYOUT_BATCH) scripts/flat_timing_estimate.tcl > $(CHECKS)/$(2)/$(1).log 2>&1 \
	  || { tail -20 $(CHECKS)/$(2)/$(1).log; exit 1; }
endef
$(foreach stage,place cts,$(eval $(call check_estimate_rule,tnr_ref,$(stage),)))
$(foreach stage,place cts,$(eval $(call check_estimate_rule,tnr_top,$(stage),build/$(CHECK_PARTITION)/views/$(CHECK_PARTITION)_slow.lib)))

# The flow's own netlist and extraction of a routed level, laid out as the
# sign-off run keeps its own. The files are not prerequisites, because the
# checks run on four threads and the layout stages' keys hold the thread
# count: as prerequisites they would start the partition's layout again.
$(CHECKS)/routed/%/layout/final.v:
	@for file in build/$*/final.v build/$*/final_slow.spef build/$*/final_fast.spef; do \
	  test -s $$file || { echo "missing $$file, which the layout of $* writes"; exit 1; }; \
	done
	@echo "Routed netlist and extraction of $* from the flow, for the checks"
	@mkdir -p $(CHECKS)/routed/$*/layout $(CHECKS)/routed/$*/parasitics
	@ln -sf $(abspath build/$*/final_slow.spef) $(CHECKS)/routed/$*/parasitics/slow_1p08V_125C.spef
	@ln -sf $(abspath build/$*/final_fast.spef) $(CHECKS)/routed/$*/parasitics/fast_1p32V_m40C.spef
	@ln -sf $(abspath build/$*/final.v) $@

# Flat timing of the die in both modes at the slow and fast corners
flat-timing: override THREADS = $(CHECK_THREADS)
flat-timing: $(CHECK_PREPARED)
	@$(CHECK_FLAT) FLAT_OUT=$(CHECKS)/flat_timing FLAT_MODES="func shift" FLAT_CORNERS="slow fast" \
	  FLAT_ENDPOINTS=$(CHECKS)/flat_timing/endpoints_func_slow.tsv \
	  FLAT_ENDPOINT_SLACK_MAX=$(CHECK_ENDPOINT_SLACK) scripts/flat_timing.sh

# Setup endpoints of the flat die at the 137 MHz grade beside those at the
# 150 MHz grade, by class, with every endpoint whose slack does not grow by
# the 0.632 ns of period. The lists come from the own flat check and from
# make grade-137 of the same product; the report is information, and fails
# only when it cannot read them.
CHECK_GRADE_FOLDER = build/grade_137$(if $(CHECK_SUFFIX),/square)

.PHONY: grade-compare
grade-compare:
	@mkdir -p $(CHECK_GRADE_FOLDER)
	@$(PYTHON) scripts/grade_compare.py \
	  --base $(CHECKS)/flat_timing/endpoints_func_slow.tsv --base-period $(CHECK_PERIOD_) \
	  --grade $(CHECK_GRADE_FOLDER)/flat_timing/endpoints_func_slow.tsv --grade-period $(CHECK_PERIOD__137) \
	  --sinks $(CHECK_GRADE_FOLDER)/clock_report/sinks_slow.tsv \
	  > $(CHECK_GRADE_FOLDER)/grade_compare.txt; status=$$?; cat $(CHECK_GRADE_FOLDER)/grade_compare.txt; exit $$status

# Clock insertion delay, skew and hold buffers of the flat die, against the
# specification's targets at the slow corner. Hold buffers are the cells that
# the flow's hold repair names holdN.
CLOCK_TARGETS = CLOCK_INSERTION_NS=5.1 CLOCK_SKEW_NS=0.6 HOLD_SHARE_PCT=10 HOLD_PATTERN='^hold[0-9]+$$' CLOCK_JUDGED=slow

clock-report: override THREADS = $(CHECK_THREADS)
clock-report: $(CHECK_PREPARED)
	@$(CHECK_FLAT) $(CLOCK_TARGETS) FLAT_OUT=$(CHECKS)/clock_report FLAT_CORNERS="slow fast" \
	  scripts/clock_report.sh

# Four-state reset check of the top
reset-xcheck:
	@RESET_XCHECK_OUT=$(abspath $(CHECKS)/reset_xcheck) RESET_XCHECK_DESIGN=$(abspath $(CHECK_DESIGN)) \
	  scripts/reset_xcheck.sh

# Stall bench on the partition's routed netlist in four states from X, with
# no unknown allowed at a result or a control output
NETLIST ?= build/$(CHECK_PARTITION)/final.v

ref-gate-xcheck:
	@PDK_ROOT=$(PDK_ROOT) REF_GATE_XCHECK_OUT=$(abspath $(CHECKS)/ref_gate_xcheck) \
	  REF_GATE_XCHECK_NETLIST=$(abspath $(NETLIST)) REF_GATE_XCHECK_THREADS=$(THREADS) scripts/ref_gate_xcheck.sh

# Spare islands of both levels, each wired as a spare but for the cells that
# a change has taken, as its layout lists them
CHECK_SPARES_USED = $(wildcard build/$(CHECK_TOP)/spares_used.txt)

spares:
	@failed=0; \
	$(PYTHON) scripts/spare_report.py --def build/$(CHECK_PARTITION)/final.def $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	  --reset-cell u_reset_sync.u_bypass > $(CHECKS)/spares_$(CHECK_PARTITION).txt || failed=1; \
	$(PYTHON) scripts/spare_report.py --def build/$(CHECK_TOP)/final.def $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	  --lef build/$(CHECK_PARTITION)/views/$(CHECK_PARTITION).lef --reset-cell u_core_reset.u_bypass \
	  $(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED)) > $(CHECKS)/spares_$(CHECK_TOP).txt || failed=1; \
	grep -h "^spares:" $(CHECKS)/spares_$(CHECK_PARTITION).txt $(CHECKS)/spares_$(CHECK_TOP).txt; \
	exit $$failed

# Floorplan of the routed top: the 2x2 arrangement, channels of at most
# 40 um, rows across the spine alone and over its full height, and the port
# sides. The square product's die must fit its 2,400 x 2,400 um slot.
CHECK_DIE_LIMITS = $(if $(filter square,$(CHECK_PRODUCT)),--max-width 2400 --max-height 2400)

.PHONY: top-floorplan
top-floorplan:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_top_floorplan.py --def build/$(CHECK_TOP)/final.def \
	  --lef build/$(CHECK_PARTITION)/views/$(CHECK_PARTITION).lef $(CHECK_DIE_LIMITS) > $(CHECKS)/top_floorplan.txt; \
	  status=$$?; cat $(CHECKS)/top_floorplan.txt; exit $$status

# Every check, each run whatever the others gave
OWN_CHECKS = scan-shift flat-timing clock-report reset-xcheck ref-gate-xcheck spares top-floorplan

own-checks:
	@mkdir -p $(CHECKS); failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks$(if $(filter-out tnr_top,$(CHECK_TOP)), of $(CHECK_TOP)): $$(($(words $(OWN_CHECKS)) - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Bad inputs that each check must refuse, with a scratch copy of the
# partition's netlist for the scan shift and the stall run from X, and of the
# top's RTL for the reset check
check-bad-cases: override THREADS = 1
check-bad-cases: $(CHECK_PREPARED)
	@failed=0; \
	tests/cases/scan_shift_bad/run $(call check_netlist,tnr_ref) || failed=$$((failed + 1)); \
	FLAT_RUN="$(LAYOUT_BATCH)" tests/cases/flat_timing_bad/run || failed=$$((failed + 1)); \
	FLAT_RUN="$(LAYOUT_BATCH)" tests/cases/clock_report_bad/run || failed=$$((failed + 1)); \
	RESET_XCHECK_BAD_OUT=$(abspath $(CHECKS)/reset_xcheck_bad) tests/cases/reset_xcheck_bad/run $(CHECK_DESIGN) \
	  || failed=$$((failed + 1)); \
	tests/cases/spares_bad/run || failed=$$((failed + 1)); \
	tests/cases/top_floorplan_bad/run || failed=$$((failed + 1)); \
	tests/cases/grade_compare_bad/run || failed=$$((failed + 1)); \
	REF_GATE_XCHECK_BAD_OUT=$(abspath $(CHECKS)/ref_gate_xcheck_bad) REF_GATE_XCHECK_THREADS=$(THREADS) \
	  tests/cases/ref_gate_xcheck_bad/run $(abspath $(NETLIST)) || failed=$$((failed + 1)); \
	echo "bad cases: $$((8 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

.DEFAULT_GOAL := $(if $(checks_default_goal),$(checks_default_goal),own-checks)
