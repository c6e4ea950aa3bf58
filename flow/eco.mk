# Functional ECO 1 (two fixes of the beam-switch sequencer) on the routed layout of release 1.1.
# The frozen RTL and bench stay in rtl/ and tb/; make applies the patches of eco/ to a copy of
# them, and the ECO's own design file names that copy. The layout stage after 15_eco rewires spare
# gates of the routed database.

ECO_NAME = eco1
ECO_BUILD = build/$(ECO_NAME)
ECO_PATCHES = eco/eco1_switch.patch eco/eco1_bench.patch
ECO_DESIGN_JSON = eco/natore_sic_$(ECO_NAME).json
ECO_CONFIG = signoff/natore_sic_$(ECO_NAME).toml
ECO_RTL_DIR = $(ECO_BUILD)/rtl
ECO_RTL_FILES = $(shell jq -r '.files[]' $(ECO_DESIGN_JSON))

.PHONY: eco-rtl
eco-rtl: $(ECO_BUILD)/rtl.done

# PATCHED RTL AND BENCH
# The copy is made again whenever the frozen files or a patch change; patch fails on any hunk that
# does not apply exactly.
INPUTS_eco_rtl = $(wildcard rtl/*.sv) tb/natore_sic_tb.sv $(ECO_PATCHES)
$(ECO_BUILD)/rtl.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco_rtl) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/rtl.done: $(ECO_BUILD)/rtl.inputs
	rm -rf $(ECO_RTL_DIR) $(ECO_BUILD)/tb $@
	mkdir -p $(ECO_RTL_DIR) $(ECO_BUILD)/tb
	cp rtl/*.sv $(ECO_RTL_DIR)/
	cp tb/natore_sic_tb.sv $(ECO_BUILD)/tb/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -F 0 -p1 -d $(ECO_BUILD) < $$patch || exit 1; done
	touch $@

# LAYOUT STAGE
$(eval $(call flow_stage,16_spare_eco,$(FLOW_BUILD)/15_eco.odb))
