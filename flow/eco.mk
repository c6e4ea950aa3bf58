# Functional ECO 1 (the late-lookup fix) on the routed layout of release 1.1. The frozen RTL stays
# in rtl/; make applies the patch of eco/ to a copy of it, and the ECO's own design file names that
# copy. The layout stage after 15_eco rewires spare gates of the routed database.

ECO_NAME = eco1
ECO_BUILD = build/$(ECO_NAME)
ECO_PATCH = eco/late_lookup.patch
ECO_DESIGN_JSON = eco/natore_sic_$(ECO_NAME).json
ECO_CONFIG = signoff/natore_sic_$(ECO_NAME).toml
ECO_RTL_DIR = $(ECO_BUILD)/rtl
ECO_RTL_FILES = $(shell jq -r '.files[]' $(ECO_DESIGN_JSON))

.PHONY: eco-rtl
eco-rtl: $(ECO_BUILD)/rtl.done

# PATCHED RTL
# The copy is made again whenever the frozen RTL or the patch changes; patch fails on any hunk that
# does not apply exactly.
INPUTS_eco_rtl = $(wildcard rtl/*.sv) $(ECO_PATCH)
$(ECO_BUILD)/rtl.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco_rtl) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/rtl.done: $(ECO_BUILD)/rtl.inputs
	rm -rf $(ECO_RTL_DIR) $@
	mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	patch --no-backup-if-mismatch -F 0 -p1 -d $(ECO_BUILD) < $(ECO_PATCH)
	touch $@
