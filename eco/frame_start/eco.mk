# Release 2.2: frame start interrupt, on the spare cells of Release 2.1

IRQ_DIR = eco/frame_start
IRQ_PATCHES = $(sort $(wildcard $(IRQ_DIR)/*.patch))
IRQ_SOURCE = build/irq/source
IRQ_SYNTH = build/tnr_top_irq
IRQ_RTL_FILES = $(IRQ_SOURCE)/rtl/pkg/tnr_pkg.sv $(filter-out $(IRQ_SOURCE)/rtl/pkg/%,$(sort $(wildcard $(IRQ_SOURCE)/rtl/*.sv)))
IRQ_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.lstrip("+") for a in json.load(open("designs/tnr_top_irq.json"))["bench"]["plusargs"]))')

.PHONY: irq-source irq-synth irq-bench

# Patched copy of the RTL, model and bench
# The copy is made again only when a main line file or a patch changes.
irq-source: $(IRQ_SOURCE)/patched

$(IRQ_SOURCE).key: FORCE
	$(call stamp,$(IRQ_PATCHES),$(sort $(wildcard rtl/*.sv rtl/pkg/*.sv model/*.sv tb/*.sv)) $(IRQ_PATCHES))

$(IRQ_SOURCE)/patched: $(IRQ_SOURCE).key
	@echo "Patching a copy of the RTL, model and bench with $(notdir $(IRQ_PATCHES))"
	@rm -rf $(IRQ_SOURCE) && mkdir -p $(IRQ_SOURCE)
	@cp -r rtl model tb $(IRQ_SOURCE)/
	@for patch in $(IRQ_PATCHES); do \
	  patch -d $(IRQ_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Synthesis of the patched RTL, which the sign-off configuration compares
# with the changed layout's netlist
irq-synth: $(IRQ_SOURCE)/patched
	@$(MAKE) --no-print-directory synth LEVEL=tnr_top BUILD=$(IRQ_SYNTH) RTL_FILES="$(IRQ_RTL_FILES)"

# Every run of the patched bench in the simulator, on the patched RTL
# The bench ends on $$finish whatever its verdict, so each run must print
# BENCH PASS.
irq-bench: $(IRQ_SOURCE)/patched
	@mkdir -p build/irq/bench
	@failed=""; for run in $(IRQ_RUNS); do \
	  $(MAKE) --no-print-directory sim-four-state SIM_FILES="$(IRQ_DIR)/bench.f +$$run" SIM_TOP=tnr_tb \
	    SIM_DEFINES=FUNCTIONAL > build/irq/bench/$$run.log 2>&1; \
	  verdict=$$(grep "^BENCH" build/irq/bench/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed="$$failed $$run" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "patched bench failed in:$$failed"; exit 1; fi

# Patch test
# The netlist patch runs on the main line's synthesized top, or on a placed
# or routed DEF given as PATCH_DEF, after a stand-in adds islands, and the
# patched netlist must be equivalent to the patched RTL. PATCH_ISLAND_POINTS
# holds one point in um for each island, which a DEF's islands stand on.
.PHONY: irq-patch-test irq-patch-check
PATCH_DEF ?=
PATCH_ISLAND_POINTS ?= 0 0 0 0 0 0
IRQ_TEST = $(realpath build)/irq/patch_test

irq-patch-test: $(IRQ_SOURCE)/patched
	@$(MAKE) --no-print-directory irq-patch-check LEVEL=tnr_top

ifeq ($(LEVEL),tnr_top)
irq-patch-check: $(if $(PATCH_DEF),$(PATCH_DEF),$(BUILD)/synth.v)
	@echo "Netlist patch on $<, log in $(IRQ_TEST)/patch.log"
	@rm -rf $(IRQ_TEST) && mkdir -p $(IRQ_TEST)/in
	@PATCH_LIBS="$(SLOW_LIBS)" PATCH_LEFS="$(LEFS)" PATCH_TOP=$(TOP) PATCH_REMOVE="$(SCAN_OUTPUTS)" \
	  $(if $(PATCH_DEF),PATCH_DEF=$(PATCH_DEF),PATCH_NETLIST=$(BUILD)/synth.v) ISLAND_POINTS="$(PATCH_ISLAND_POINTS)" \
	  PATCH_OUT=$(IRQ_TEST)/in/netlist.v $(LAYOUT_BATCH) $(IRQ_DIR)/patch_test.tcl > $(IRQ_TEST)/patch.log 2>&1 \
	  || { tail -20 $(IRQ_TEST)/patch.log; exit 1; }
	@grep "^frame_start_patch: \(found\|checked\|used\|summary\)" $(IRQ_TEST)/patch.log
	@echo "Equivalence of the patched netlist with the patched RTL"
	@$(SYNTH_REFERENCE) -o $(IRQ_TEST)/in/reference.v $(IRQ_RTL_FILES) > $(IRQ_TEST)/reference.log 2>&1 \
	  || { tail -20 $(IRQ_TEST)/reference.log; exit 1; }
	@cp -r $(BUILD)/stages $(IRQ_TEST)/in/stages
	@sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|;s|,\]|]|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(CLOCKS),'$(clock)',)|;s|,\]|]|" -e 's|@THREADS@|$(THREADS)|' \
	  $(EQUIV_JOB) > $(IRQ_TEST)/job.yaml
	@echo "control_rule: off" >> $(IRQ_TEST)/job.yaml
	@cd $(IRQ_TEST) && $(EQUIV_RUN)
endif
