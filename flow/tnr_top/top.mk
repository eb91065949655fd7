# Top level: partition views and targets of the top alone

# Partition views, as the partition's flow writes them
export REF_VIEWS ?= $(abspath build/tnr_ref/views)
ifeq ($(LEVEL),tnr_top)
EXTRA_SLOW_LIBS = $(REF_VIEWS)/tnr_ref_slow.lib
EXTRA_LEFS = $(REF_VIEWS)/tnr_ref.lef
endif

# Utilization by region and boundary timing of the placed top
TOP_RESULTS = build/tnr_top/orfs/results/ihp-sg13g2/tnr_top/base
TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(REF_VIEWS)/tnr_ref_fast.lib

.PHONY: top-report
top-report:
	@test "$(LEVEL)" = tnr_top || { echo "top-report needs LEVEL=tnr_top"; exit 1; }
	@echo "Placed timing and utilization of tnr_top, in build/tnr_top/place_report.txt"
	@TOP_SLOW_LIBS="$(SLOW_LIBS)" TOP_FAST_LIBS="$(TOP_FAST_LIBS)" TOP_ODB=$(TOP_RESULTS)/3_place.odb \
	  TOP_SDC=constraints/tnr_top_func.sdc TOP_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  $(LAYOUT_BATCH) flow/tnr_top/report.tcl > build/tnr_top/place_report.txt 2>&1 \
	  || { tail -20 build/tnr_top/place_report.txt; exit 1; }
	@sed -n '/^Utilization by region/,/^Worst setup/p' build/tnr_top/place_report.txt | grep -v "^Worst setup"
