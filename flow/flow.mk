# Layout stages from the synthesised netlist to a detailed placement. A stage is redone only when
# the content of its inputs changes: its .inputs file lists their checksums and is rewritten only
# when they differ, so dates alone start nothing.

FLOW_COMMON = flow/settings.tcl flow/stage.tcl constraints/func.sdc
FLOW_PLAN = $(FLOW_BUILD)/floorplan.tcl

.PHONY: flow-synth flow-place flow-check flow-picture flow-congestion FORCE
.DELETE_ON_ERROR:
FORCE:

flow-synth: $(SYNTH_NETLIST)
flow-place: $(FLOW_BUILD)/10_detail_place.odb

# CHECKSUMS
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth = $(SYNTH_INPUTS)

# STAGES
# Each stage reads the database of the one before; the first reads the netlist.
define flow_stage
INPUTS_$(1) = flow/$(1).tcl $(FLOW_COMMON) $(2)
$(FLOW_BUILD)/$(1).inputs: $(2)
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).inputs
	$$(LAYOUT_RUN) -log $(FLOW_BUILD)/$(1).log flow/$(1).tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef
$(eval $(call flow_stage,01_floorplan,$(SYNTH_NETLIST)))
$(eval $(call flow_stage,02_macros,$(FLOW_BUILD)/01_floorplan.odb $(FLOW_PLAN)))
$(eval $(call flow_stage,03_pins,$(FLOW_BUILD)/02_macros.odb $(FLOW_PLAN)))
$(eval $(call flow_stage,04_taps,$(FLOW_BUILD)/03_pins.odb))
$(eval $(call flow_stage,05_power,$(FLOW_BUILD)/04_taps.odb))
$(eval $(call flow_stage,06_scan_swap,$(FLOW_BUILD)/05_power.odb))
$(eval $(call flow_stage,07_global_place,$(FLOW_BUILD)/06_scan_swap.odb $(FLOW_PLAN)))
$(eval $(call flow_stage,08_scan_stitch,$(FLOW_BUILD)/07_global_place.odb))
$(eval $(call flow_stage,09_repair,$(FLOW_BUILD)/08_scan_stitch.odb))
$(eval $(call flow_stage,10_detail_place,$(FLOW_BUILD)/09_repair.odb))
$(FLOW_PLAN): $(FLOW_BUILD)/01_floorplan.odb

# CHECKS AND PICTURE
# The floorplan and scan check reads the DEFs: utilization is judged before repair, the rest on the
# legal placement. flow-check-bad runs it on a faulty case, which it must fail on both faults.
FLOORPLAN_CHECK = $(OPENROAD_RUN) scripts/check_floorplan.tcl

.PHONY: flow-check-bad
flow-check: $(FLOW_BUILD)/10_detail_place.odb
	CHECK_UTIL_DEF=$(FLOW_BUILD)/08_scan_stitch.def CHECK_DEF=$(FLOW_BUILD)/10_detail_place.def \
	    $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/check_floorplan.log 2>&1 \
	    || { grep -E "^(CHECK|Error)" $(FLOW_BUILD)/check_floorplan.log; exit 1; }
	@grep -E "^(CHECK|PASS)" $(FLOW_BUILD)/check_floorplan.log

flow-check-bad:
	@mkdir -p $(FLOW_BUILD)
	! CHECK_ONLY="pin_sides macros" CHECK_DEF=tests/cases/floorplan_bad/turned_macro.def \
	    $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/check_bad.log 2>&1
	@grep -E "^CHECK" $(FLOW_BUILD)/check_bad.log
	@grep -q "^CHECK pin_sides .*FAIL.*rx_tvalid on west" $(FLOW_BUILD)/check_bad.log
	@grep -q "^CHECK macros .*FAIL.*g_bank.3..u_bank_odd.u_ram is R0, not MX" $(FLOW_BUILD)/check_bad.log

flow-congestion: $(FLOW_BUILD)/10_detail_place.odb
	$(LAYOUT_RUN) -log $(FLOW_BUILD)/congestion.log flow/congestion.tcl > /dev/null
	@sed -n '/GRT-0096/,/GRT-0018/p' $(FLOW_BUILD)/congestion.log

flow-picture: $(FLOW_BUILD)/placed.png
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/10_detail_place.odb flow/picture.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
