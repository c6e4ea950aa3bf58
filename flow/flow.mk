# Layout stages from the synthesised netlist to a detailed placement. A stage is redone only when
# the content of its inputs changes: its .inputs file lists their checksums and is rewritten only
# when they differ, so dates alone start nothing.

FLOW_COMMON = flow/settings.tcl flow/stage.tcl constraints/func.sdc $(LAYOUT_HOOKS)
FLOW_PLAN = $(FLOW_BUILD)/floorplan.tcl
# The last stage is the repair round on the routed database.
FLOW_FINAL = 15_eco
REPORTS = $(FLOW_BUILD)/reports
HANDOFF = build/handoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: flow-synth flow-place flow-tree flow-global-route flow-route flow-eco flow-results flow-judge flow-gds handoff flow-check flow-picture flow-congestion FORCE
.DELETE_ON_ERROR:
FORCE:

flow-synth: $(SYNTH_NETLIST)
flow-place: $(FLOW_BUILD)/10_detail_place.odb
flow-tree: $(FLOW_BUILD)/12_tree_repair.odb
flow-global-route: $(FLOW_BUILD)/13_global_route.odb
flow-route: $(FLOW_BUILD)/14_detail_route.odb
flow-eco: $(FLOW_BUILD)/$(FLOW_FINAL).odb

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
$(eval $(call flow_stage,08_scan_stitch,$(FLOW_BUILD)/07_global_place.odb $(FLOW_PLAN) flow/spares.tcl))
$(eval $(call flow_stage,09_repair,$(FLOW_BUILD)/08_scan_stitch.odb))
$(eval $(call flow_stage,10_detail_place,$(FLOW_BUILD)/09_repair.odb))
$(eval $(call flow_stage,11_clock_tree,$(FLOW_BUILD)/10_detail_place.odb))
$(eval $(call flow_stage,12_tree_repair,$(FLOW_BUILD)/11_clock_tree.odb))
$(eval $(call flow_stage,13_global_route,$(FLOW_BUILD)/12_tree_repair.odb))
$(eval $(call flow_stage,14_detail_route,$(FLOW_BUILD)/13_global_route.odb))
$(eval $(call flow_stage,15_eco,$(FLOW_BUILD)/14_detail_route.odb $(FLOW_BUILD)/14_detail_route.spef))
$(FLOW_PLAN): $(FLOW_BUILD)/01_floorplan.odb
# Each stage writes its DEF beside its database.
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;

# CHECKS AND PICTURE
# The floorplan and scan check reads the DEFs: utilization is judged before repair, the rest on the
# legal placement. flow-check-bad runs it on faulty cases, which it must fail on every fault.
FLOORPLAN_CHECK = $(OPENROAD_RUN) scripts/check_floorplan.tcl

.PHONY: flow-check-bad flow-picture-routed
flow-check: $(FLOW_BUILD)/10_detail_place.odb
	CHECK_UTIL_DEF=$(FLOW_BUILD)/08_scan_stitch.def CHECK_DEF=$(FLOW_BUILD)/10_detail_place.def \
	    $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/check_floorplan.log 2>&1 \
	    || { grep -E "^(CHECK|Error)" $(FLOW_BUILD)/check_floorplan.log; exit 1; }
	@grep -E "^(CHECK|PASS)" $(FLOW_BUILD)/check_floorplan.log

flow-check-bad:
	@mkdir -p $(FLOW_BUILD)
	! CHECK_ONLY="outline pin_sides macros" CHECK_DEF=tests/cases/floorplan_bad/turned_macro.def \
	    $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/check_bad.log 2>&1
	@grep -E "^CHECK" $(FLOW_BUILD)/check_bad.log
	@grep -q "^CHECK outline .*FAIL.*die 238.896 x 159.840 um" $(FLOW_BUILD)/check_bad.log
	@grep -q "^CHECK pin_sides .*FAIL.*rx_tvalid on west" $(FLOW_BUILD)/check_bad.log
	@grep -q "^CHECK macros .*FAIL.*g_bank.3..u_bank_odd.u_ram is R0, not MX" $(FLOW_BUILD)/check_bad.log
	@for case in low:60.90 high:63.14; do \
	    ! CHECK_ONLY=utilization CHECK_DEF=tests/cases/floorplan_bad/utilization_$${case%%:*}.def \
	        $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/check_bad_$${case%%:*}.log 2>&1 || exit 1; \
	    grep -E "^CHECK" $(FLOW_BUILD)/check_bad_$${case%%:*}.log; \
	    grep -q "^CHECK utilization .*FAIL  $${case##*:}% " $(FLOW_BUILD)/check_bad_$${case%%:*}.log || exit 1; \
	done

flow-congestion: $(FLOW_BUILD)/10_detail_place.odb
	$(LAYOUT_RUN) -log $(FLOW_BUILD)/congestion.log flow/congestion.tcl > /dev/null
	@sed -n '/GRT-0096/,/GRT-0018/p' $(FLOW_BUILD)/congestion.log

flow-picture: $(FLOW_BUILD)/placed.png
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/10_detail_place.odb flow/picture.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# FLOORPLAN PICTURE
# The final layout from its DEF, without wires: macros with their halos, the columns, the spare
# groups, standard cells in a light tone and the pins in the colour of their interface.
.PHONY: flow-picture-floorplan
flow-picture-floorplan: $(FLOW_BUILD)/floorplan.png
$(FLOW_BUILD)/floorplan.png: $(FLOW_BUILD)/$(FLOW_FINAL).def $(FLOW_PLAN) flow/picture_floorplan.py flow/settings.tcl
	$(KLAYOUT_PYTHON) flow/picture_floorplan.py $< $(FLOW_PLAN) $@ --settings flow/settings.tcl \
	    --lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# PARASITICS
# Each routed stage is extracted from its DEF in an OpenROAD session of its own, the extractor that
# sign-off uses. The layout tool's own extractor read the platform's rules with 6 to 16% more
# capacitance on M2 to M5 and 4% less on M7, and the ECO then read setup at SS 4 ps better than
# sign-off did.
$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.def flow/extract.tcl
	EXTRACT_STAGE=$* FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_BUILD)/$*_extract.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$*_extract.log; exit 1; }

# RESULTS OF THE ROUTED LAYOUT
# Timing in each mode at each corner, one session each, and the placement, supply and routing
# checks; flow-judge holds them to zero, but for what tb/pending lists.
TIMING_CASES = func_ss func_ff shift_ss shift_ff
FLOW_RESULTS = $(foreach case,$(TIMING_CASES),$(REPORTS)/$(FLOW_FINAL)_$(case)_timing.txt) \
    $(REPORTS)/$(FLOW_FINAL)_checks.txt

flow-results: $(FLOW_RESULTS)

$(REPORTS)/$(FLOW_FINAL)_%_timing.txt: $(FLOW_BUILD)/$(FLOW_FINAL).spef flow/timing.tcl constraints/func.sdc constraints/shift.sdc
	TIMING_STAGE=$(FLOW_FINAL) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(LAYOUT_RUN) -log $(FLOW_BUILD)/$(FLOW_FINAL)_$*_timing.log flow/timing.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(FLOW_FINAL)_$*_timing.log; exit 1; }

$(REPORTS)/$(FLOW_FINAL)_checks.txt: $(FLOW_BUILD)/$(FLOW_FINAL).odb flow/checks.tcl
	CHECK_STAGE=$(FLOW_FINAL) $(LAYOUT_RUN) -log $(FLOW_BUILD)/$(FLOW_FINAL)_checks.log flow/checks.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(FLOW_FINAL)_checks.log; exit 1; }

# Setup at SS keeps the margin of flow/15_eco.tcl for later metal ECOs. The reports are timed at
# the grade that the layout is built for, so their findings are keyed by that configuration.
JUDGE_SETUP_MARGIN = 5
JUDGE_DESIGN = natore_sic_1500
PENDING = tb/pending
flow-judge: $(FLOW_RESULTS)
	$(PYTHON) flow/judge.py --pending $(PENDING) --stage $(FLOW_FINAL) --reports $(REPORTS) \
	    --design $(JUDGE_DESIGN) --setup-margin $(JUDGE_SETUP_MARGIN) $(TIMING_CASES)

# The judge on made-up reports: one listed miss passes, every other finding fails, and so does a
# report that is missing. The same miss fails under the locked list alone, whose row names no check.
.PHONY: flow-judge-bad
flow-judge-bad:
	@mkdir -p $(FLOW_BUILD)
	! $(PYTHON) flow/judge.py --pending tests/cases/judge_bad/pending --stage 15_eco \
	    --reports tests/cases/judge_bad func_ss shift_ss > $(FLOW_BUILD)/judge_bad.log 2>&1
	@cat $(FLOW_BUILD)/judge_bad.log
	@grep -q "^PENDING  natore_sic:slack:setup/func/SS" $(FLOW_BUILD)/judge_bad.log
	@test $$(grep -c "^FAIL  " $(FLOW_BUILD)/judge_bad.log) -eq 8
	@grep -q "^FAIL  *slvt_share  *31.5% of 107000 cells, limit 28.0%" $(FLOW_BUILD)/judge_bad.log
	@! grep -q "slvt_count" $(FLOW_BUILD)/judge_bad.log
	! $(PYTHON) flow/judge.py --pending tests/cases/judge_bad/pending_locked --stage 15_eco \
	    --reports tests/cases/judge_bad func_ss shift_ss > $(FLOW_BUILD)/judge_unlisted.log 2>&1
	@test $$(grep -c "^FAIL  " $(FLOW_BUILD)/judge_unlisted.log) -eq 9
	@grep -q "^FAIL  *natore_sic:slack:setup/func/SS" $(FLOW_BUILD)/judge_unlisted.log
	! $(PYTHON) flow/judge.py --pending tests/cases/judge_bad/pending --stage 15_eco \
	    --reports tests/cases/judge_bad func_ff > $(FLOW_BUILD)/judge_missing.log 2>&1
	@grep -q "no timing report" $(FLOW_BUILD)/judge_missing.log
	! $(PYTHON) flow/judge.py --pending tests/cases/judge_bad/pending --stage 15_eco \
	    --reports tests/cases/judge_margin --setup-margin $(JUDGE_SETUP_MARGIN) func_ss > $(FLOW_BUILD)/judge_margin.log 2>&1
	@cat $(FLOW_BUILD)/judge_margin.log
	@test $$(grep -c "^FAIL  " $(FLOW_BUILD)/judge_margin.log) -eq 1
	@grep -q "^FAIL .*setup_margin .*setup 3.4 ps at SS, under the margin of 5.0 ps" $(FLOW_BUILD)/judge_margin.log

# GDS
# The DEF is streamed from a folder in which the KLayout technology's relative LEF paths resolve,
# since without the technology LEF the routed vias are lost. The kit ships no layout of the SRAM
# macros: their cells stay empty, and sign-off takes them as black boxes by their LEF pins.
GDS = $(FLOW_BUILD)/natore_sic.gds
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
flow-gds: $(GDS)
$(GDS): $(FLOW_BUILD)/$(FLOW_FINAL).def flow/gds.py
	@mkdir -p $(FLOW_BUILD)/gds
	ln -sfn $(PLATFORM_DIR)/.. $(FLOW_BUILD)/gds/platforms
	cp $< $(FLOW_BUILD)/gds/natore_sic.def
	$(KLAYOUT_PYTHON) flow/gds.py $(FLOW_BUILD)/gds/natore_sic.def $(PLATFORM_DIR)/KLayout/asap7.lyt $@ \
	    $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[RLS]*_220121a.gds) \
	    --lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	    --empty 'fakeram.*' > $(FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds.log; exit 1; }
	@tail -2 $(FLOW_BUILD)/gds.log

# ROUTED PICTURE
flow-picture-routed: $(FLOW_BUILD)/routed.png
$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/$(FLOW_FINAL).def flow/picture_routed.tcl
	FLOW_BUILD=$(FLOW_BUILD) PICTURE_DEF=$< $(OPENROAD_RUN) flow/picture_routed.tcl > $(FLOW_BUILD)/picture_routed.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/picture_routed.log; exit 1; }

# HAND-OFF
# GDS, abstract LEF, netlist with scan, parasitics and the constraints of both modes of the final
# layout, and a timing model of each mode at each corner. The abstract, each model and each mode's
# constraints are written in a session of their own; the slow functional model's session also
# writes the netlist.
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/natore_sic,.gds .lef .v .spef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib \
    _func.sdc _shift.sdc)
HANDOFF_INPUTS = $(FLOW_BUILD)/$(FLOW_FINAL).spef flow/handoff.tcl $(FLOW_COMMON)
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/natore_sic.gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/natore_sic.spef: $(FLOW_BUILD)/$(FLOW_FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

define handoff_session
	@mkdir -p $(@D)
	HANDOFF_STAGE=$(FLOW_FINAL) HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF) \
	    $(LAYOUT_RUN) -log $(FLOW_BUILD)/handoff_$(1)_$(2).log flow/handoff.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/handoff_$(1)_$(2).log; exit 1; }
endef

$(HANDOFF)/natore_sic.lef: $(HANDOFF_INPUTS) flow/abstract_lef.tcl
	$(call handoff_session,abstract,ss)

$(HANDOFF)/natore_sic_ss.lib $(HANDOFF)/natore_sic.v &: $(HANDOFF_INPUTS) constraints/func.sdc
	$(call handoff_session,model,ss)

$(HANDOFF)/natore_sic_ff.lib: $(HANDOFF_INPUTS) constraints/func.sdc
	$(call handoff_session,model,ff)

$(HANDOFF)/natore_sic_shift_%.lib: $(HANDOFF_INPUTS) constraints/shift.sdc
	$(call handoff_session,shift_model,$*)

$(HANDOFF)/natore_sic_%.sdc: $(HANDOFF_INPUTS) constraints/%.sdc
	$(call handoff_session,$*,ss)

# EQUIVALENCE OF THE NETLISTS
$(eval $(call eq_job,synth,$(SYNTH_NETLIST)))
$(eval $(call eq_netlist_job,routed,$(SYNTH_NETLIST),$(FLOW_BUILD)/$(FLOW_FINAL).v))
$(FLOW_BUILD)/%.v: $(FLOW_BUILD)/%.odb ;
