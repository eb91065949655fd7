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
