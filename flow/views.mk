# Hand-off views of each level

.PHONY: abstract views handoff

# Libraries of each corner. The top reads the partition's own views.
ifeq ($(MODULE),tnr_top)
VIEW_PARTITION_fast = $(REF_VIEWS)/$(REF_VIEW_NAME)_fast.lib
VIEW_PARTITION_typ = $(REF_VIEWS)/$(REF_VIEW_NAME)_typ.lib
endif
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
  $(VIEW_PARTITION_fast)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
  $(VIEW_PARTITION_typ)
VIEW_CORNERS = slow fast typ

# Name and source of the views. A changed layout kept in a folder of its
# own sets these, with the database below, to hand itself off under its own
# name; its cell keeps the level's name.
VIEW_NAME = $(LEVEL)
VIEW_SOURCE = $(BUILD)
VIEWS = $(VIEW_SOURCE)/views

# Timing views and abstract of a level for the level above, one corner a
# session, from its final database once there is one, else from its placed
# one
ABSTRACT_STAGE ?= $(if $(wildcard $(VIEW_SOURCE)/final.gds),final,place)
ABSTRACT_INPUT_place = $(BUILD)/place.def
ABSTRACT_INPUT_final = $(VIEW_SOURCE)/final.gds
ABSTRACT_INPUT = $(ABSTRACT_INPUT_$(ABSTRACT_STAGE))
ABSTRACT_DB_place = $(ORFS_RESULTS)/3_place.odb
ABSTRACT_DB_final = $(ORFS_RESULTS)/6_final.odb

# The layout that the views wait for, which make builds first. A changed
# layout that its own rules have built sets this empty.
VIEW_LAYOUT = $(ABSTRACT_INPUT)

# The final views read the extracted parasitics of each corner. The slow
# session also writes the pin order and the netlist with supply pins, and the
# partition records its clock latency behind its own pin, which the top's
# tree balances against.
ifeq ($(MODULE),tnr_ref)
VIEW_LATENCY_slow = VIEW_LATENCY=$(VIEWS)/latency_slow.csv
VIEW_LATENCY_fast = VIEW_LATENCY=$(VIEWS)/latency_fast.csv
VIEW_LATENCY_typ = VIEW_LATENCY=$(VIEWS)/latency_typ.csv
endif
VIEW_FINAL_slow = VIEW_SPEF=$(VIEW_SOURCE)/final_slow.spef $(VIEW_LATENCY_slow) VIEW_PINS=$(VIEWS)/$(VIEW_NAME)_pins.csv \
  VIEW_NETLIST_SUPPLY=$(VIEWS)/$(VIEW_NAME)_supply.v
VIEW_FINAL_fast = VIEW_SPEF=$(VIEW_SOURCE)/final_fast.spef $(VIEW_LATENCY_fast)
VIEW_FINAL_typ = VIEW_SPEF=$(VIEW_SOURCE)/final_typ.spef $(VIEW_LATENCY_typ)

abstract: $(VIEWS)/$(VIEW_NAME).lef

$(VIEWS)/views.key: FORCE $(VIEW_LAYOUT)
	$(call stamp,$(ABSTRACT_STAGE),$(ABSTRACT_INPUT) flow/common/abstract.tcl $(SDC_FILES) \
	  $(VIEW_PARTITION_fast) $(VIEW_PARTITION_typ))

# Scan shift and the reset bypass are left free, so that one model serves
# both modes
$(VIEWS)/$(VIEW_NAME).lef: $(VIEWS)/views.key
	@echo "Views of $(VIEW_NAME) from $(ABSTRACT_DB_$(ABSTRACT_STAGE))"
	@rm -f $(VIEWS)/latency_*.csv
	@for corner in $(VIEW_CORNERS); do \
	  libs="$(VIEW_LIBS_slow)"; lef=; final="$(VIEW_FINAL_slow)"; \
	  [ $$corner = slow ] && lef=VIEW_LEF=$(VIEWS)/$(VIEW_NAME).tmp.lef; \
	  [ $$corner = fast ] && libs="$(VIEW_LIBS_fast)" && final="$(VIEW_FINAL_fast)"; \
	  [ $$corner = typ ] && libs="$(VIEW_LIBS_typ)" && final="$(VIEW_FINAL_typ)"; \
	  [ $(ABSTRACT_STAGE) = final ] || final=; \
	  env TNR_VIEW_WITHOUT_DRIVERS=1 TNR_TEST_INPUTS_FREE=1 VIEW_LIBS="$$libs" \
	    VIEW_CORNER=$$corner VIEW_SDC=$(FLOW_SDC) VIEW_RC=$(PLATFORM_DIR)/setRC.tcl \
	    VIEW_CLOCK_TREE=$(if $(filter final,$(ABSTRACT_STAGE)),1,0) \
	    LAYOUT_IN=$(ABSTRACT_DB_$(ABSTRACT_STAGE)) VIEW_LIB=$(VIEWS)/$(VIEW_NAME)_$$corner.lib $$lef $$final \
	    $(LAYOUT_BATCH) flow/common/abstract.tcl > $(VIEWS)/$$corner.log 2>&1 || { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	@if [ -f $(VIEWS)/latency_slow.csv ]; then \
	  { head -1 $(VIEWS)/latency_slow.csv; for corner in slow typ fast; do tail -1 $(VIEWS)/latency_$$corner.csv; done; } \
	    > $(VIEWS)/$(VIEW_NAME)_clock.csv && rm $(VIEWS)/latency_*.csv && cat $(VIEWS)/$(VIEW_NAME)_clock.csv; fi
	@mv $(VIEWS)/$(VIEW_NAME).tmp.lef $@

# A level that holds the partition builds its views first
ifneq ($(MODULE),tnr_ref)
build/$(PARTITION_LEVEL)/views/%:
	@$(MAKE) --no-print-directory abstract LEVEL=$(PARTITION_LEVEL)
endif

# Hand-off views of the routed level: GDS, abstract, Liberty, netlists and
# parasitics of each corner, pin order and clock latency, and constraints of
# each mode and corner that stand alone, each checked by reading it back in
# the timing tool. The GDS also stands beside the abstract, where the level
# above merges it. The square product's views stand in a folder of their
# own, apart from the standard's.
HANDOFF_ROOT = build/handoff$(if $(filter square,$(OUTLINE)),/square)
HANDOFF = $(HANDOFF_ROOT)/$(VIEW_NAME)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

views: $(BUILD)/final.gds
	@$(MAKE) --no-print-directory abstract ABSTRACT_STAGE=final
	@$(MAKE) --no-print-directory handoff-views

# Hand-off views from a final layout and its abstract, which this builds
# neither of
.PHONY: handoff-views
handoff-views:
	@echo "Hand-off views of $(VIEW_NAME) in $(HANDOFF)"
	@mkdir -p $(HANDOFF)
	@cp $(VIEW_SOURCE)/final.gds $(VIEWS)/$(VIEW_NAME).gds
	@cp $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME)_pins.csv $(VIEWS)/$(VIEW_NAME)_supply.v \
	  $(HANDOFF)/
	@cp $(VIEW_SOURCE)/final.v $(HANDOFF)/$(VIEW_NAME).v
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(VIEWS)/$(VIEW_NAME)_$$corner.lib $(HANDOFF)/ && \
	  cp $(VIEW_SOURCE)/final_$$corner.spef $(HANDOFF)/$(VIEW_NAME)_$$corner.spef || exit 1; \
	done
	$(if $(filter tnr_ref,$(MODULE)),@cp $(VIEWS)/$(VIEW_NAME)_clock.csv $(HANDOFF)/)
	@CHECK_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CHECK_LEF=$(HANDOFF)/$(VIEW_NAME).lef CHECK_CELL=$(MODULE) \
	  CHECK_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(VIEW_NAME)_$(corner).lib)" \
	  CHECK_PINS=$(HANDOFF)/$(VIEW_NAME)_pins.csv \
	  openroad -exit -no_splash scripts/check_abstract.tcl > $(VIEWS)/abstract_check.log 2>&1; \
	  grep "^abstract check" $(VIEWS)/abstract_check.log | sed 's/^/  /'; grep -q "^abstract check: pass" $(VIEWS)/abstract_check.log
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  libs="$(VIEW_LIBS_slow)"; [ $$corner = fast ] && libs="$(VIEW_LIBS_fast)"; [ $$corner = typ ] && libs="$(VIEW_LIBS_typ)"; \
	  sdc=$(HANDOFF)/$(VIEW_NAME)_$${mode}_$$corner.sdc; log=$(VIEWS)/sdc_$${mode}_$$corner.log; \
	  VIEW_LIBS="$$libs" LAYOUT_IN=$(ABSTRACT_DB_final) VIEW_SPEF=$(VIEW_SOURCE)/final_$$corner.spef \
	    VIEW_SDC=$(CONSTRAINTS)/$(MODULE)_$$mode.sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC_OUT=$$sdc \
	    $(LAYOUT_BATCH) flow/common/mode_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  scripts/check_sdc.sh $$sdc $(VIEW_SOURCE)/final.v $(MODULE) "$$libs" $(VIEW_SOURCE)/final_$$corner.spef \
	    > $$log.check 2>&1 || { cat $$log.check; exit 1; }; \
	  echo "  $$(basename $$sdc) read alone: $$(sed -n 's/^sdc check: read //p' $$log.check)"; \
	done; done
	$(if $(filter tnr_top,$(MODULE)),@$(MAKE) --no-print-directory handoff-flat)
	@echo "Hand-off views of $(VIEW_NAME):"
	@cd $(HANDOFF) && ls -l $(VIEW_NAME)* | awk '{printf "  %-32s %12d bytes\n", $$NF, $$5}'

# Flat views of the die from both levels' final netlists and parasitics:
# the clock latency of each instance, as the flat clock report measures it,
# and the partition's port budgets against its four placements
FLAT_VIEWS = $(VIEWS)/flat
FLAT_VIEW_SPEF_slow = slow_1p08V_125C.spef
FLAT_VIEW_SPEF_typ = typ_1p20V_25C.spef
FLAT_VIEW_SPEF_fast = fast_1p32V_m40C.spef
FLAT_VIEW_SETTINGS = FLAT_RUN="$(LAYOUT_BATCH)" FLAT_TOP=tnr_top FLAT_PARTITION=tnr_ref \
  FLAT_TOP_DIR=$(FLAT_VIEWS)/tnr_top FLAT_PARTITION_DIR=$(FLAT_VIEWS)/tnr_ref \
  FLAT_LEFS="$(filter-out %/$(REF_VIEW_NAME).lef,$(LEFS))" \
  FLAT_LIBS_slow="$(filter-out %/$(REF_VIEW_NAME)_slow.lib,$(VIEW_LIBS_slow))" \
  FLAT_LIBS_typ="$(filter-out %/$(REF_VIEW_NAME)_typ.lib,$(VIEW_LIBS_typ))" \
  FLAT_LIBS_fast="$(filter-out %/$(REF_VIEW_NAME)_fast.lib,$(VIEW_LIBS_fast))" \
  FLAT_SPEF_slow=$(FLAT_VIEW_SPEF_slow) FLAT_SPEF_typ=$(FLAT_VIEW_SPEF_typ) FLAT_SPEF_fast=$(FLAT_VIEW_SPEF_fast)

# Clock latency of each instance at every corner. The report's targets are
# judged by the project's own checks, so here every corner is information.
CLOCK_VIEW_TARGETS = CLOCK_INSERTION_NS=5.1 CLOCK_SKEW_NS=0.6 HOLD_SHARE_PCT=10 HOLD_PATTERN='^hold[0-9]+$$' \
  CLOCK_JUDGED=none

# Port budgets of the partition. A changed top writes them beside its flat
# views and must give the budgets that the partition was handed off with.
VIEW_BUDGETS = $(HANDOFF_ROOT)/$(PARTITION_LEVEL)/$(PARTITION_LEVEL)_budget
VIEW_BUDGETS_RELEASED =

.PHONY: handoff-flat
handoff-flat:
	@test "$(MODULE)" = tnr_top || { echo "handoff-flat needs a top level"; exit 1; }
	@$(foreach level,tnr_ref tnr_top,mkdir -p $(FLAT_VIEWS)/$(level)/layout $(FLAT_VIEWS)/$(level)/parasitics && \
	  ln -sf $(abspath $(if $(filter tnr_top,$(level)),$(VIEW_SOURCE),build/$(PARTITION_LEVEL)))/final.v \
	    $(FLAT_VIEWS)/$(level)/layout/final.v && \
	  $(foreach corner,$(HANDOFF_CORNERS),ln -sf \
	    $(abspath $(if $(filter tnr_top,$(level)),$(VIEW_SOURCE),build/$(PARTITION_LEVEL)))/final_$(corner).spef \
	    $(FLAT_VIEWS)/$(level)/parasitics/$(FLAT_VIEW_SPEF_$(corner)) && ) true;)
	@echo "Clock latency of each instance, log in $(FLAT_VIEWS)/clock.log"
	@$(FLAT_VIEW_SETTINGS) $(CLOCK_VIEW_TARGETS) FLAT_OUT=$(FLAT_VIEWS)/clock FLAT_CORNERS="$(HANDOFF_CORNERS)" \
	  scripts/clock_report.sh > $(FLAT_VIEWS)/clock.log 2>&1 || { tail -20 $(FLAT_VIEWS)/clock.log; exit 1; }
	@$(PYTHON) scripts/instance_clock.py --out $(HANDOFF)/$(VIEW_NAME)_clock.csv \
	  $(foreach corner,$(HANDOFF_CORNERS),$(FLAT_VIEWS)/clock/sinks_$(corner).tsv)
	@echo "Port budgets of $(PARTITION_LEVEL) in its four placements, log in $(FLAT_VIEWS)/budgets.log"
	@mkdir -p $(dir $(VIEW_BUDGETS))
	@$(FLAT_VIEW_SETTINGS) FLAT_OUT=$(FLAT_VIEWS)/budgets BUDGET_CONFIG=signoff/$(PARTITION_LEVEL).toml \
	  PARTITION_SDC_DIR=$(or $(CONSTRAINTS_$(PARTITION_LEVEL)),constraints) \
	  BUDGET_SDC=$(VIEW_BUDGETS) scripts/port_budgets.sh > $(FLAT_VIEWS)/budgets.log 2>&1 \
	  || { tail -30 $(FLAT_VIEWS)/budgets.log; exit 1; }
	@sed -n '/^port budgets: worst/,$$p' $(FLAT_VIEWS)/budgets.log
	@for mode in $(HANDOFF_MODES); do \
	  scripts/check_sdc.sh $(VIEW_BUDGETS)_$$mode.sdc build/$(PARTITION_LEVEL)/final.v tnr_ref \
	    "$(filter-out %/$(REF_VIEW_NAME)_slow.lib,$(VIEW_LIBS_slow))" > $(FLAT_VIEWS)/budget_$$mode.check 2>&1 \
	    || { cat $(FLAT_VIEWS)/budget_$$mode.check; exit 1; }; \
	  echo "  $(PARTITION_LEVEL)_budget_$$mode.sdc read alone: $$(sed -n "s/^sdc check: read \(.*)\).*/\1/p" $(FLAT_VIEWS)/budget_$$mode.check)"; \
	done
	$(if $(VIEW_BUDGETS_RELEASED),@for mode in $(HANDOFF_MODES); do \
	  cmp -s $(VIEW_BUDGETS)_$$mode.sdc $(VIEW_BUDGETS_RELEASED)_$$mode.sdc \
	    || { echo "  the budgets of $(PARTITION_LEVEL) in $$mode mode differ from $(VIEW_BUDGETS_RELEASED)_$$mode.sdc"; exit 1; }; \
	  echo "  $(PARTITION_LEVEL)_budget_$$mode.sdc equals the released one"; \
	done)

# Both levels of a product, the partition first
.PHONY: handoff-square
handoff:
	@$(MAKE) --no-print-directory views LEVEL=tnr_ref
	@$(MAKE) --no-print-directory views LEVEL=tnr_top

handoff-square:
	@$(MAKE) --no-print-directory views LEVEL=tnr_ref_square
	@$(MAKE) --no-print-directory views LEVEL=tnr_top_square

# Copy the small text views of every level into views/, the square
# product's into views/square/, where they are committed and sign-off
# compares them with the built ones. make handoff and make handoff-square
# write them.
.PHONY: update-views
update-views:
	@for level in $(LEVELS) $(SQUARE_LEVELS); do \
	  folder=build/handoff/$$level; committed=views; \
	  case $$level in *_square) folder=build/handoff/square/$$level; committed=views/square;; esac; \
	  ls $$folder/$${level}_*.csv $$folder/$${level}_*.sdc > /dev/null || exit 1; \
	  mkdir -p $$committed && cp $$folder/$${level}_*.csv $$folder/$${level}_*.sdc $$committed/; \
	done
	@git status --short views
