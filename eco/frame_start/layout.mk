# Release 2.2: the layout of the metal-only change on the top

IRQ_DIR = eco/frame_start
IRQ_BUILD = build/tnr_top_irq
IRQ_PATCH ?= $(IRQ_DIR)/patch.tcl

# Hold margin of the paths through the routed nets at the fast corner. The
# router's extraction has read up to 25 ps away from sign-off's, so a routed
# net's path must keep 30 ps or take a spare delay cell.
IRQ_HOLD_MARGIN = 0.03

# Spare cells that the patch must leave alone
# On the Release 2.1 top the multiplexer of island 12 abuts the island's tie
# cell, and the router could not bring word bit 0 to its A0 pin without a
# short against the tie net on Metal1, in four rounds with its neighbours'
# nets released. The patch then takes the multiplexer of the next island.
IRQ_PATCH_AVOID = spare_12_mux

# A held clock net that blocks a routed net stops the routing, unless this is
# 1: the clock net is then routed again with the changed nets.
IRQ_RELEASE_CLOCKS ?= 0

.PHONY: irq-layout irq-record irq-picture irq-views update-irq-views

# Changed top from the top's final layout
irq-layout:
	@$(MAKE) --no-print-directory final LEVEL=tnr_top
	@$(MAKE) --no-print-directory $(IRQ_BUILD)/final.gds LEVEL=tnr_top

# Figures of the change against the start, and a picture of its nets
irq-record: irq-layout
	@$(MAKE) --no-print-directory $(IRQ_BUILD)/record.txt LEVEL=tnr_top

irq-picture: irq-layout
	@PICTURE_LEFS="$(LEFS) $(REF_VIEWS)/tnr_ref.lef" PICTURE_DEF=$(IRQ_BUILD)/final.def \
	  PICTURE_NETS=$(IRQ_BUILD)/routed_nets.txt PICTURE_PNG=$(IRQ_BUILD)/changed_region.png PICTURE_PIXELS=720 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(IRQ_DIR)/picture.tcl > $(IRQ_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(IRQ_BUILD)/picture.log; exit 1; }
	@grep "^picture:" $(IRQ_BUILD)/picture.log

# Hand-off views of the changed top, by the views rules of every level,
# under the name tnr_top_irq and with the cell still named tnr_top. They
# read the changed top as irq-layout leaves it and build none of it, so that
# a views run never patches or routes again. The partition is the main
# line's, so its budgets in the changed top must equal its released ones.
IRQ_HANDOFF = build/handoff/tnr_top_irq
IRQ_VIEW_INPUTS = $(addprefix $(IRQ_BUILD)/,final.odb final.gds final.v $(foreach corner,slow typ fast,final_$(corner).spef))
IRQ_VIEW_SETTINGS = LEVEL=tnr_top VIEW_NAME=tnr_top_irq VIEW_SOURCE=$(IRQ_BUILD) VIEW_LAYOUT= \
  ABSTRACT_STAGE=final ABSTRACT_DB_final=$(IRQ_BUILD)/final.odb \
  VIEW_BUDGETS=$(IRQ_BUILD)/views/flat/budgets/tnr_ref_budget VIEW_BUDGETS_RELEASED=build/handoff/tnr_ref/tnr_ref_budget

irq-views:
	@for file in $(IRQ_VIEW_INPUTS) build/handoff/tnr_ref/tnr_ref_budget_func.sdc; do \
	  test -s $$file || { echo "irq-views: no $$file, which make irq-layout or make handoff writes"; exit 1; }; done
	@$(MAKE) --no-print-directory abstract $(IRQ_VIEW_SETTINGS)
	@$(MAKE) --no-print-directory handoff-views $(IRQ_VIEW_SETTINGS)

# Copy the small text views into views/ for the changed top's sign-off to
# compare
update-irq-views:
	@ls $(IRQ_HANDOFF)/tnr_top_irq_*.csv $(IRQ_HANDOFF)/tnr_top_irq_*.sdc > /dev/null || exit 1
	@cp $(IRQ_HANDOFF)/tnr_top_irq_*.csv $(IRQ_HANDOFF)/tnr_top_irq_*.sdc views/
	@git status --short views

ifeq ($(LEVEL),tnr_top)
IRQ_START = $(TOP_RESULTS)/6_final.odb
IRQ_RESULTS = $(IRQ_BUILD)/orfs/results/ihp-sg13g2/tnr_top/base

# Start of the comparison, as DEF and netlist
$(IRQ_BUILD)/edit.key: FORCE
	@test -f $(IRQ_PATCH) || { echo "No patch $(IRQ_PATCH); IRQ_PATCH=$(IRQ_DIR)/trial_edit.tcl runs the trial edit"; exit 1; }
	$(call stamp,$(THREADS) $(IRQ_TOOL_SETTINGS) $(IRQ_PATCH_AVOID),$(IRQ_START) $(IRQ_DIR)/edit.tcl $(IRQ_PATCH) $(SLOW_LIBS))

$(IRQ_BUILD)/start.def: $(IRQ_BUILD)/edit.key
	@LAYOUT_IN=$(IRQ_START) LAYOUT_DEF=$(IRQ_BUILD)/start.tmp.def LAYOUT_NETLIST=$(IRQ_BUILD)/start.v $(EXPORT) \
	  > $(IRQ_BUILD)/start_export.log 2>&1 || { tail -20 $(IRQ_BUILD)/start_export.log; exit 1; }
	@mv $(IRQ_BUILD)/start.tmp.def $@

# Patch of the netlist, which must leave every cell as it is
$(IRQ_BUILD)/patched.odb: $(IRQ_BUILD)/edit.key $(IRQ_BUILD)/start.def
	@echo "Patch of the top by $(IRQ_PATCH), log in $(IRQ_BUILD)/edit.log"
	@IRQ_LIBS="$(SLOW_LIBS)" IRQ_START=$(IRQ_START) IRQ_PATCH=$(IRQ_PATCH) IRQ_PATCHED=$@ PATCH_AVOID="$(IRQ_PATCH_AVOID)" \
	  IRQ_CHANGED=$(IRQ_BUILD)/changed_nets.txt IRQ_START_FAULTS=$(IRQ_BUILD)/start_faults.txt $(IRQ_TOOL_SETTINGS) \
	  $(LAYOUT_BATCH) $(IRQ_DIR)/edit.tcl > $(IRQ_BUILD)/edit.log 2>&1 || { tail -30 $(IRQ_BUILD)/edit.log; exit 1; }
	@grep "^irq edit:  " $(IRQ_BUILD)/edit.log

# Routing of the changed nets with every other net held, and the mends of
# antenna and hold misses by spare cells
$(IRQ_BUILD)/route.key: FORCE
	$(call stamp,$(THREADS) $(IRQ_HOLD_MARGIN) $(IRQ_RELEASE_CLOCKS) $(IRQ_TOOL_SETTINGS),$(IRQ_DIR)/route.tcl $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/sizes.tcl)

$(IRQ_BUILD)/final.odb: $(IRQ_BUILD)/patched.odb $(IRQ_BUILD)/route.key
	@echo "Routing of the changed nets, log in $(IRQ_BUILD)/route.log"
	@$(FLOW_ENV) IRQ_PATCHED=$< IRQ_CHANGED=$(IRQ_BUILD)/changed_nets.txt \
	  IRQ_START_FAULTS=$(IRQ_BUILD)/start_faults.txt IRQ_ROUTED=$@ \
	  IRQ_ROUTED_NETS=$(IRQ_BUILD)/routed_nets.txt IRQ_WORK=$(IRQ_BUILD)/work IRQ_LIBS="$(TOP_FAST_LIBS)" \
	  IRQ_SDC=$(FLOW_SDC) IRQ_RC=$(PLATFORM_DIR)/setRC.tcl IRQ_LAYERS=$(TOP_FLOW)/fastroute.tcl \
	  IRQ_RULES=$(PLATFORM_DIR)/rcx_patterns.rules IRQ_HOLD_MARGIN=$(IRQ_HOLD_MARGIN) \
	  IRQ_RELEASE_CLOCKS=$(IRQ_RELEASE_CLOCKS) $(IRQ_TOOL_SETTINGS) \
	  $(LAYOUT_BATCH) $(IRQ_DIR)/route.tcl > $(IRQ_BUILD)/route.log 2>&1 || { tail -30 $(IRQ_BUILD)/route.log; exit 1; }
	@grep "^irq route:  " $(IRQ_BUILD)/route.log
	@{ sed -n 's/^frame_start_patch: connect .* cell=\(spare_[0-9]*_[a-z0-9]*\) .*/\1/p' $(IRQ_BUILD)/edit.log; \
	  sed -n 's/^irq route:   spare \(diodes\|delay cells\) used [0-9]* //p' $(IRQ_BUILD)/route.log | tr ' ' '\n'; } \
	  | grep . | sort -u > $(IRQ_BUILD)/spares_used.txt
	@echo "Spare cells taken by the change: $$(wc -l < $(IRQ_BUILD)/spares_used.txt), in $(IRQ_BUILD)/spares_used.txt"

# DEF, netlist, parasitics of each corner, timing, and the GDS with the
# partitions' and SRAMs' layouts merged in, as the top's rules make them
$(IRQ_BUILD)/final.gds: BUILD = $(IRQ_BUILD)
$(IRQ_BUILD)/final.gds: $(IRQ_BUILD)/final.odb
	@echo "Export, extraction, timing and GDS of the changed top"
	@LAYOUT_IN=$< LAYOUT_DEF=$(IRQ_BUILD)/final.tmp.def LAYOUT_NETLIST=$(IRQ_BUILD)/final.v \
	  $(EXPORT) > $(IRQ_BUILD)/final_export.log 2>&1 || { tail -30 $(IRQ_BUILD)/final_export.log; exit 1; }
	@LAYOUT_IN=$< EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$(IRQ_BUILD)/final \
	  $(LAYOUT_BATCH) flow/common/extract.tcl > $(IRQ_BUILD)/extract.log 2>&1 || { tail -30 $(IRQ_BUILD)/extract.log; exit 1; }
	$(call top_timing,$<,final,$(IRQ_BUILD)/final_CORNER.spef)
	@mv $(IRQ_BUILD)/final.tmp.def $(IRQ_BUILD)/final.def
	@mkdir -p $(IRQ_RESULTS) $(IRQ_BUILD)/orfs/logs/ihp-sg13g2/tnr_top/base
	@cp $(IRQ_BUILD)/final.def $(IRQ_RESULTS)/6_final.def
	@$(ORFS) do-gds > $(IRQ_BUILD)/gds.log 2>&1 || { tail -30 $(IRQ_BUILD)/gds.log; exit 1; }
	@cp $(IRQ_RESULTS)/6_final.gds $@

$(IRQ_BUILD)/final.def $(IRQ_BUILD)/final.v: $(IRQ_BUILD)/final.gds ;

# Clock arrival, slack and spares of the start and the changed top at each
# corner, from each one's extraction, and the record that compares them
$(IRQ_BUILD)/record.txt: $(IRQ_BUILD)/final.gds $(IRQ_DIR)/figures.tcl $(IRQ_DIR)/record.tcl
	@for layout in start final; do \
	  for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(TOP_FAST_LIBS)"; \
	    database=$(IRQ_START); spef=build/tnr_top/final_$$corner.spef; \
	    [ $$layout = final ] && database=$(IRQ_BUILD)/final.odb && spef=$(IRQ_BUILD)/final_$$corner.spef; \
	    echo "Figures of the $$layout layout at the $$corner corner"; \
	    $(FLOW_ENV) FIGURES_LIBS="$$libs" FIGURES_DB=$$database FIGURES_SDC=$(FLOW_SDC) FIGURES_SPEF=$$spef \
	      FIGURES_CORNER=$$corner FIGURES_NETS=$(IRQ_BUILD)/routed_nets.txt \
	      FIGURES_OUT=$(IRQ_BUILD)/figures_$${layout}_$$corner.tsv $(LAYOUT_BATCH) $(IRQ_DIR)/figures.tcl \
	      > $(IRQ_BUILD)/figures_$${layout}_$$corner.log 2>&1 || { tail -20 $(IRQ_BUILD)/figures_$${layout}_$$corner.log; exit 1; }; \
	  done; \
	done
	@RECORD_BUILD=$(IRQ_BUILD) RECORD_OUT=$@.tmp tclsh $(IRQ_DIR)/record.tcl || { rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
endif
