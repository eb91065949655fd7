# Release 1.1: per-reference enable, as an ECO on the released top

ECO_DIR = eco/reference_enable
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCE = build/eco/source
ECO_BUILD = build/tnr_top_eco
ECO_RTL_FILES = $(ECO_SOURCE)/rtl/pkg/tnr_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/pkg/%,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

.PHONY: eco-source eco-synth

# Patched copy of the RTL, model and benches
# The copy is made again only when a released file or a patch changes.
eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE).key: FORCE
	$(call stamp,$(ECO_PATCHES),$(sort $(wildcard rtl/*.sv rtl/pkg/*.sv model/*.sv tb/*.sv)) $(ECO_PATCHES))

$(ECO_SOURCE)/patched: $(ECO_SOURCE).key
	@echo "Patching a copy of the RTL, model and benches with $(notdir $(ECO_PATCHES))"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Synthesis of the patched RTL, the reference of the ECO's netlist
eco-synth: $(ECO_SOURCE)/patched
	@$(MAKE) --no-print-directory synth LEVEL=tnr_top BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# Layout of the change on the released top
# The edit starts from the released top's routed database before filler
# cells, which the released rules keep, and is redone when that database,
# the edit script or the patched synthesis changes. The ECO stage of the
# flow then repairs timing, hold and antennas, and the flow's own steps add
# filler cells and write the GDS.
.PHONY: eco-layout
eco-layout: eco-synth
	@$(MAKE) --no-print-directory final LEVEL=tnr_top
	@$(MAKE) --no-print-directory $(ECO_BUILD)/final.gds LEVEL=tnr_top

# The synthesis above runs the top's rules with the ECO's build folder, so
# these rules stay out of that run.
ifeq ($(LEVEL) $(BUILD),tnr_top build/tnr_top)
ECO_RESULTS = $(ECO_BUILD)/orfs/results/ihp-sg13g2/tnr_top/base
ECO_RELEASED = $(TOP_RESULTS)/5_2_route.odb

# Start of the comparison with the released layout
$(ECO_BUILD)/start.def: $(ECO_BUILD)/edit.key
	@mkdir -p $(@D)
	@LAYOUT_IN=$(ECO_RELEASED) LAYOUT_DEF=$(ECO_BUILD)/start.tmp.def $(EXPORT) > $(ECO_BUILD)/start_export.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/start_export.log; exit 1; }
	@mv $(ECO_BUILD)/start.tmp.def $@

# Edit of the netlist, placement of the new cells and their routes
$(ECO_BUILD)/edit.key: FORCE
	$(call stamp,$(THREADS),$(ECO_RELEASED) $(ECO_DIR)/layout.tcl $(ECO_BUILD)/synth.v)

$(ECO_BUILD)/edit.odb: $(ECO_BUILD)/edit.key $(ECO_BUILD)/start.def
	@echo "Edit of the released top, log in $(ECO_BUILD)/edit.log"
	@mkdir -p $(ECO_BUILD)/eco
	@ECO_EDIT_IN=$(ECO_RELEASED) ECO_EDIT_OUT=$@ ECO_WORK=$(ECO_BUILD)/eco \
	  $(LAYOUT_BATCH) $(ECO_DIR)/layout.tcl > $(ECO_BUILD)/edit.log 2>&1 || { tail -30 $(ECO_BUILD)/edit.log; exit 1; }
	@grep "^eco edit:  " $(ECO_BUILD)/edit.log

# Timing, hold and antenna repair, as the released top's ECO stage does
$(ECO_RESULTS)/5_2_route.odb $(ECO_BUILD)/route.def $(ECO_BUILD)/final.gds: BUILD = $(ECO_BUILD)

$(ECO_BUILD)/repair.key: FORCE
	$(call stamp,$(THREADS) $(ECO_SETTINGS),flow/common/eco.tcl)

$(ECO_RESULTS)/5_2_route.odb: $(ECO_BUILD)/edit.odb $(ECO_BUILD)/repair.key
	@mkdir -p $(@D)
	$(call eco_stage,$(TOP_FAST_LIBS))

# Filler cells, from the released top's constraints of that step
$(ECO_BUILD)/route.def: $(ECO_RESULTS)/5_2_route.odb
	@echo "Filler cells of the changed top, log in $(ECO_BUILD)/fill.log"
	@cp $(TOP_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	@$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc > $(ECO_BUILD)/fill.log 2>&1 || { tail -30 $(ECO_BUILD)/fill.log; exit 1; }
	$(call top_export,5_route,route)

# Final database, DEF, netlist, parasitics of each corner and merged GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/route.def
	@echo "Finish and GDS of the changed top, log in $(ECO_BUILD)/final.log"
	@$(ORFS) do-finish do-gds > $(ECO_BUILD)/final.log 2>&1 || { tail -30 $(ECO_BUILD)/final.log; exit 1; }
	@LAYOUT_IN=$(ORFS_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO_BUILD)/final.tmp.def LAYOUT_NETLIST=$(ECO_BUILD)/final.v \
	  $(EXPORT) > $(ECO_BUILD)/final_export.log 2>&1 || { tail -30 $(ECO_BUILD)/final_export.log; exit 1; }
	@LAYOUT_IN=$(ORFS_RESULTS)/6_final.odb EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(ECO_BUILD)/final $(LAYOUT_BATCH) flow/common/extract.tcl > $(ECO_BUILD)/extract.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/extract.log; exit 1; }
	$(call top_timing,$(ORFS_RESULTS)/6_final.odb,final,$(ECO_BUILD)/final_CORNER.spef)
	@mv $(ECO_BUILD)/final.tmp.def $(ECO_BUILD)/final.def
	@cp $(ORFS_RESULTS)/6_final.gds $@

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.gds ;
endif

# Picture of the changed region with the new cells highlighted, for the
# run record
.PHONY: eco-picture
eco-picture:
	@$(MAKE) --no-print-directory eco-layout
	@mkdir -p runs/tnr_top_eco
	@PICTURE_LEFS="$(LEFS) $(REF_VIEWS)/tnr_ref.lef" PICTURE_DEF=$(ECO_BUILD)/final.def \
	  PICTURE_PNG=runs/tnr_top_eco/changed_region.png PICTURE_PIXELS=360 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(ECO_DIR)/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }
	@grep "^picture:" $(ECO_BUILD)/picture.log
