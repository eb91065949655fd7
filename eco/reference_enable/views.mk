# Hand-off views of the changed top

# The ECO lays out the changed top in a build folder of its own, whose flow
# database keeps the name tnr_top. These rules read that folder directly.
# The released top's layout rules follow BUILD, so a views run with BUILD
# pointed here would start a layout stage of the released top.
ECO_VIEW_BUILD = build/tnr_top_eco
ECO_VIEW_DB = $(ECO_VIEW_BUILD)/orfs/results/ihp-sg13g2/tnr_top/base/6_final.odb
ECO_VIEWS = $(ECO_VIEW_BUILD)/views
ECO_HANDOFF = build/handoff/tnr_top_eco
ECO_VIEW_COMMITTED = views/reference_enable
ECO_VIEW_INPUTS = $(ECO_VIEW_DB) $(addprefix $(ECO_VIEW_BUILD)/,final.gds final.v \
  $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef))

# Libraries of each corner, with the released partition's views
ECO_CELL_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
ECO_CELL_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
ECO_CELL_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
ECO_PARTITION_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(patsubst $(CURDIR)/%,%,$(REF_VIEWS))/tnr_ref_$(corner).lib)

.PHONY: views-eco update-views-eco

# Sessions of the timer, each on four threads
ECO_VIEW_THREADS = 4
views-eco $(ECO_VIEWS)/tnr_top.lef: override THREADS = $(ECO_VIEW_THREADS)

# The synthesis of the patched RTL runs the level's rules with the ECO's
# build folder, whose own rule for these views stays out of that run.
ifneq ($(BUILD),$(ECO_VIEW_BUILD))
# Timing views and abstract, one corner a session. The slow session also
# writes the pin order and the netlist with supply pins. Scan shift and the
# reset bypass are left free, so that one model serves both modes.
$(ECO_VIEWS)/views.key: FORCE
	$(call stamp,final,$(ECO_VIEW_BUILD)/final.gds flow/common/abstract.tcl \
	  $(wildcard constraints/tnr_top_*.sdc) $(ECO_PARTITION_LIBS))

$(ECO_VIEWS)/tnr_top.lef: $(ECO_VIEWS)/views.key
	@echo "Views of the changed top from $(ECO_VIEW_DB)"
	@for corner in $(HANDOFF_CORNERS); do \
	  libs="$(ECO_CELL_LIBS_slow) $(REF_VIEWS)/tnr_ref_slow.lib"; extra=; \
	  [ $$corner = slow ] && extra="VIEW_LEF=$(ECO_VIEWS)/tnr_top.tmp.lef VIEW_PINS=$(ECO_VIEWS)/tnr_top_pins.csv \
	    VIEW_NETLIST_SUPPLY=$(ECO_VIEWS)/tnr_top_supply.v"; \
	  [ $$corner = typ ] && libs="$(ECO_CELL_LIBS_typ) $(REF_VIEWS)/tnr_ref_typ.lib"; \
	  [ $$corner = fast ] && libs="$(ECO_CELL_LIBS_fast) $(REF_VIEWS)/tnr_ref_fast.lib"; \
	  env TNR_VIEW_WITHOUT_DRIVERS=1 TNR_TEST_INPUTS_FREE=1 VIEW_LIBS="$$libs" VIEW_CORNER=$$corner \
	    VIEW_SDC=constraints/tnr_top_func.sdc VIEW_RC=$(PLATFORM_DIR)/setRC.tcl VIEW_CLOCK_TREE=1 \
	    LAYOUT_IN=$(ECO_VIEW_DB) VIEW_LIB=$(ECO_VIEWS)/tnr_top_$$corner.lib VIEW_SPEF=$(ECO_VIEW_BUILD)/final_$$corner.spef \
	    $$extra $(LAYOUT_BATCH) flow/common/abstract.tcl > $(ECO_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS)/$$corner.log; exit 1; }; \
	done
	@mv $(ECO_VIEWS)/tnr_top.tmp.lef $@
endif

# Hand-off views of the changed top, as make views LEVEL=tnr_top writes them
# for the released one, from the layout that the ECO has built
ECO_FLAT = $(ECO_VIEWS)/flat
ECO_FLAT_SETTINGS = FLAT_RUN="$(LAYOUT_BATCH)" FLAT_TOP=tnr_top FLAT_PARTITION=tnr_ref \
  FLAT_TOP_DIR=$(ECO_FLAT)/tnr_top FLAT_PARTITION_DIR=$(ECO_FLAT)/tnr_ref \
  FLAT_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef" \
  FLAT_LIBS_slow="$(ECO_CELL_LIBS_slow)" FLAT_LIBS_typ="$(ECO_CELL_LIBS_typ)" FLAT_LIBS_fast="$(ECO_CELL_LIBS_fast)" \
  FLAT_SPEF_slow=$(FLAT_VIEW_SPEF_slow) FLAT_SPEF_typ=$(FLAT_VIEW_SPEF_typ) FLAT_SPEF_fast=$(FLAT_VIEW_SPEF_fast)

views-eco:
	@test "$(BUILD)" != "$(ECO_VIEW_BUILD)" || { echo "views-eco runs with the level's own BUILD"; exit 1; }
	@for file in $(ECO_VIEW_INPUTS); do \
	  test -s $$file || { echo "views-eco: missing $$file, which the ECO builds"; exit 1; }; done
	@mkdir -p $(ECO_VIEWS)
	@$(MAKE) --no-print-directory $(ECO_VIEWS)/tnr_top.lef
	@echo "Hand-off views of the changed top in $(ECO_HANDOFF)"
	@rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	@cp $(ECO_VIEW_BUILD)/final.gds $(ECO_VIEWS)/tnr_top.gds
	@cp $(ECO_VIEWS)/tnr_top.gds $(ECO_VIEWS)/tnr_top.lef $(ECO_VIEWS)/tnr_top_pins.csv $(ECO_VIEWS)/tnr_top_supply.v \
	  $(ECO_HANDOFF)/
	@cp $(ECO_VIEW_BUILD)/final.v $(ECO_HANDOFF)/tnr_top.v
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(ECO_VIEWS)/tnr_top_$$corner.lib $(ECO_HANDOFF)/ && \
	  cp $(ECO_VIEW_BUILD)/final_$$corner.spef $(ECO_HANDOFF)/tnr_top_$$corner.spef || exit 1; \
	done

# Read the abstract and the Liberty back
	@CHECK_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CHECK_LEF=$(ECO_HANDOFF)/tnr_top.lef CHECK_CELL=tnr_top \
	  CHECK_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/tnr_top_$(corner).lib)" \
	  CHECK_PINS=$(ECO_HANDOFF)/tnr_top_pins.csv \
	  openroad -exit -no_splash scripts/check_abstract.tcl > $(ECO_VIEWS)/abstract_check.log 2>&1; \
	  grep "^abstract check" $(ECO_VIEWS)/abstract_check.log | sed 's/^/  /'; \
	  grep -q "^abstract check: pass" $(ECO_VIEWS)/abstract_check.log

# Write each mode at each corner to stand alone, and read it back alone
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  libs="$(ECO_CELL_LIBS_slow) $(REF_VIEWS)/tnr_ref_slow.lib"; \
	  [ $$corner = typ ] && libs="$(ECO_CELL_LIBS_typ) $(REF_VIEWS)/tnr_ref_typ.lib"; \
	  [ $$corner = fast ] && libs="$(ECO_CELL_LIBS_fast) $(REF_VIEWS)/tnr_ref_fast.lib"; \
	  sdc=$(ECO_HANDOFF)/tnr_top_$${mode}_$$corner.sdc; log=$(ECO_VIEWS)/sdc_$${mode}_$$corner.log; \
	  VIEW_LIBS="$$libs" LAYOUT_IN=$(ECO_VIEW_DB) VIEW_SPEF=$(ECO_VIEW_BUILD)/final_$$corner.spef \
	    VIEW_SDC=constraints/tnr_top_$$mode.sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC_OUT=$$sdc \
	    $(LAYOUT_BATCH) flow/common/mode_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  scripts/check_sdc.sh $$sdc $(ECO_VIEW_BUILD)/final.v tnr_top "$$libs" $(ECO_VIEW_BUILD)/final_$$corner.spef \
	    > $$log.check 2>&1 || { cat $$log.check; exit 1; }; \
	  echo "  $$(basename $$sdc) read alone: $$(sed -n 's/^sdc check: read //p' $$log.check)"; \
	done; done

# Lay out both levels' final netlists and parasitics for the flat runs
	@rm -rf $(ECO_FLAT)
	@$(foreach level,tnr_ref tnr_top,mkdir -p $(ECO_FLAT)/$(level)/layout $(ECO_FLAT)/$(level)/parasitics && \
	  ln -sf $(abspath $(if $(filter tnr_top,$(level)),$(ECO_VIEW_BUILD),build/tnr_ref))/final.v \
	    $(ECO_FLAT)/$(level)/layout/final.v && \
	  $(foreach corner,$(HANDOFF_CORNERS),ln -sf \
	    $(abspath $(if $(filter tnr_top,$(level)),$(ECO_VIEW_BUILD),build/tnr_ref))/final_$(corner).spef \
	    $(ECO_FLAT)/$(level)/parasitics/$(FLAT_VIEW_SPEF_$(corner)) && ) true;)

# Measure each instance's clock latency at every corner
	@echo "Clock latency of each instance, log in $(ECO_FLAT)/clock.log"
	@$(ECO_FLAT_SETTINGS) $(CLOCK_VIEW_TARGETS) FLAT_OUT=$(ECO_FLAT)/clock FLAT_CORNERS="$(HANDOFF_CORNERS)" \
	  scripts/clock_report.sh > $(ECO_FLAT)/clock.log 2>&1 || { tail -20 $(ECO_FLAT)/clock.log; exit 1; }
	@$(PYTHON) scripts/instance_clock.py --out $(ECO_HANDOFF)/tnr_top_clock.csv \
	  $(foreach corner,$(HANDOFF_CORNERS),$(ECO_FLAT)/clock/sinks_$(corner).tsv)

# Hold the partition to its released budgets in its four placements. The
# partition is not changed, so the budgets derived here must equal the ones
# it was handed off with.
	@echo "Port budgets of tnr_ref in the changed top, log in $(ECO_FLAT)/budgets.log"
	@$(ECO_FLAT_SETTINGS) FLAT_OUT=$(ECO_FLAT)/budgets BUDGET_CONFIG=signoff/tnr_ref.toml \
	  BUDGET_SDC=$(ECO_FLAT)/budgets/tnr_ref_budget scripts/port_budgets.sh > $(ECO_FLAT)/budgets.log 2>&1 \
	  || { tail -30 $(ECO_FLAT)/budgets.log; exit 1; }
	@sed -n '/^port budgets: worst/,$$p' $(ECO_FLAT)/budgets.log
	@for mode in $(HANDOFF_MODES); do \
	  cmp -s $(ECO_FLAT)/budgets/tnr_ref_budget_$$mode.sdc build/handoff/tnr_ref/tnr_ref_budget_$$mode.sdc \
	    || { echo "The budgets of tnr_ref in $$mode mode differ from build/handoff/tnr_ref/tnr_ref_budget_$$mode.sdc"; \
	      exit 1; }; \
	  echo "  tnr_ref_budget_$$mode.sdc: the released budgets hold"; \
	done
	@echo "Hand-off views of the changed top:"
	@cd $(ECO_HANDOFF) && ls -l tnr_top* | awk '{printf "  %-28s %12d bytes\n", $$NF, $$5}'

# Copy the small text views into their own folder of views/, apart from the
# released top's, for the ECO's sign-off to compare
update-views-eco:
	@ls $(ECO_HANDOFF)/tnr_top_*.csv $(ECO_HANDOFF)/tnr_top_*.sdc > /dev/null
	@mkdir -p $(ECO_VIEW_COMMITTED)
	@cp $(ECO_HANDOFF)/tnr_top_*.csv $(ECO_HANDOFF)/tnr_top_*.sdc $(ECO_VIEW_COMMITTED)/
	@git status --short $(ECO_VIEW_COMMITTED)
