# The project's own checks, beside sign-off: scan shift, reset from an unknown state, layout figures
# and the power ratios. Tool commands are in tools/checks.mk.

# The file may be read twice when own-checks calls make on it again, so it is read only once.
ifndef checks_mk_read
checks_mk_read := 1
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/checks.mk

include tools/checks.mk

CHECKS_DIR ?= build/checks
FLOW_BUILD ?= build/flow
TCLSH ?= tclsh

# INPUTS
# By default the final layout stage, with its extraction once it has one. The utilization before the
# tree is taken on the detailed placement.
CHECK_DEF ?= $(FLOW_BUILD)/$(or $(FLOW_FINAL),15_eco).def
CHECK_SPEF ?= $(wildcard $(CHECK_DEF:.def=.spef))
CHECK_NETLIST ?= $(CHECKS_DIR)/$(notdir $(CHECK_DEF:.def=.v))
CHECK_PLACED_DEF ?= $(FLOW_BUILD)/10_detail_place.def
CHECK_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
CHECK_SYNTH_NETLIST ?= $(CHECK_NETLIST)
CHECK_SPARES_DEF ?= $(FLOW_BUILD)/08_scan_stitch.def
CHECK_SPARES_USED ?=

# SPEED GRADE
# The checks run at 1,350 MHz unless CHECK_GRADE is 1500. The grade reaches the constraints as GRADE
# in the checks' own commands alone, since the layout stages take the constraints' default. The
# full-load bound holds at 1,350 MHz only.
CHECK_GRADE ?= 1350
ifeq ($(filter 1350 1500,$(CHECK_GRADE)),)
$(error CHECK_GRADE $(CHECK_GRADE) is not a speed grade of the block (1350 or 1500))
endif
CHECK_DESIGN_1350 = design.json
CHECK_DESIGN_1500 = designs/natore_sic_1500.json
CHECK_DESIGN = $(CHECK_DESIGN_$(CHECK_GRADE))
POWER_FULL_LOAD_MW_1350 = 37.0
POWER_FULL_LOAD_MW_1500 =
POWER_FULL_LOAD_MW = $(POWER_FULL_LOAD_MW_$(CHECK_GRADE))
CHECK_POWER_SESSIONS ?= 4
GRADED = GRADE=$(CHECK_GRADE)

export CHECKS_DIR CHECK_DESIGN CHECK_POWER_SESSIONS

.PHONY: check-scan check-scan-enable check-xprop check-figures check-power check-spares own-checks power-breakdown

# NETLIST OF A LAYOUT
$(CHECKS_DIR)/%.v: $(FLOW_BUILD)/%.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@ $(CHECK_NETLIST_RUN) scripts/write_netlist.tcl > $(CHECKS_DIR)/$*_netlist.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/$*_netlist.log; rm -f $@; exit 2; }

# RESULT LINE
# A check that ends without its result line could not run, whatever its exit status.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).out
	@$(2) > $(CHECKS_DIR)/$(1).out 2>&1; status=$$?; \
	grep -v "^CHECK " $(CHECKS_DIR)/$(1).out | tail -20; \
	if ! grep -q "^CHECK $(1) " $(CHECKS_DIR)/$(1).out; then \
	    echo "CHECK $(1) FAIL cannot run: no result line (status $$status)" >> $(CHECKS_DIR)/$(1).out; status=2; \
	fi; \
	grep "^CHECK " $(CHECKS_DIR)/$(1).out; exit $$status
endef

# CHECKS
check-scan: $(CHECK_NETLIST)
	$(call run_check,scan_shift,$(TCLSH) scripts/scan_shift.tcl $(CHECK_NETLIST) $(CHECK_CHAINS))

# scan_en to every scan enable of a flop, test enable of a clock gate and input of an SRAM enable
# gate, in mode shift at SS and at FF. The timer sessions run in the layout tool, at the checks'
# thread count.
CHECK_SHIFT_SDC ?= constraints/shift.sdc
SCAN_ENABLE_CHECK = ENABLE_DEF=$(CHECK_DEF) ENABLE_SPEF=$(CHECK_SPEF) ENABLE_RUN="$(LAYOUT_RUN)" \
    $(TCLSH) scripts/check_scan_enable.tcl

check-scan-enable: THREADS = $(CHECK_THREADS)
check-scan-enable:
	$(call run_check,scan_enable,ENABLE_SDC=$(CHECK_SHIFT_SDC) $(SCAN_ENABLE_CHECK))

check-xprop: $(CHECK_SYNTH_NETLIST)
	$(call run_check,xprop_reset,$(TCLSH) scripts/xprop_reset.tcl $(CHECK_SYNTH_NETLIST))

check-figures:
	$(call run_check,design_figures,$(GRADED) FIGURES_PLACED_DEF=$(CHECK_PLACED_DEF) FIGURES_DEF=$(CHECK_DEF) \
	    FIGURES_SPEF=$(CHECK_SPEF) $(CHECK_STA_RUN) scripts/design_figures.tcl)

check-power: $(CHECK_NETLIST)
	$(call run_check,power_ratio,$(GRADED) POWER_FULL_LOAD_MW=$(POWER_FULL_LOAD_MW) \
	    $(TCLSH) scripts/power_ratio.tcl $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF))

# POWER BREAKDOWN
# The power check's runs by group: clock network, registers, logic by unit and the nets that switch
# most. It reads the activity and windows of the last check-power and runs side by side, one thread
# a run. A report, not a check: it exits non-zero when its groups miss report_power's total.
BREAKDOWN_RUNS ?= workload idle partial partial_03
BREAKDOWN_DIR = $(CHECKS_DIR)/breakdown

power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@grep -q "^CHECK power_ratio " $(CHECKS_DIR)/power_ratio.out || { echo "no power check in $(CHECKS_DIR)"; exit 2; }
	@for run in $(BREAKDOWN_RUNS); do \
	    window=$$(sed -n "s/^$$run  *window \([0-9.]*\) to \([0-9.]*\) ns.*/\1 \2/p" $(CHECKS_DIR)/power_ratio.out); \
	    [ -n "$$window" ] || { echo "no window of $$run in $(CHECKS_DIR)/power_ratio.out"; exit 2; }; \
	    set -- $$window; \
	    $(GRADED) POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(CHECK_SPEF) POWER_SAIF=$(CHECKS_DIR)/power_$$run.saif \
	    POWER_SCOPE=natore_sic_tb/dut POWER_RUN=$$run POWER_OUT=$(BREAKDOWN_DIR) POWER_FROM_NS=$$1 POWER_TO_NS=$$2 \
	        $(CHECK_POWER_RUN) scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/$$run.log 2>&1 & \
	 done; \
	 status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	 for run in $(BREAKDOWN_RUNS); do grep -h "^BREAKDOWN CHECK\|^BREAKDOWN ERROR" $(BREAKDOWN_DIR)/$$run.log \
	    || { echo "BREAKDOWN ERROR $$run: no result line"; status=2; }; done; exit $$status

# The spares as the scan stitching stage left them, against the last layout, in which a metal ECO may
# use those that its list names.
check-spares:
	$(call run_check,spare_cells,SPARES_BEFORE=$(CHECK_SPARES_DEF) SPARES_AFTER=$(CHECK_DEF) \
	    SPARES_USED=$(CHECK_SPARES_USED) $(CHECK_STA_RUN) scripts/check_spares.tcl)

# ALL
# Every check runs whatever the others give; the summary counts a check that could not run apart.
# The results of REUSED_CHECKS are taken from REUSED_DIR and must be newer than the layout.
OWN_CHECKS = scan:scan_shift scan-enable:scan_enable xprop:xprop_reset figures:design_figures power:power_ratio \
    spares:spare_cells
REUSED_CHECKS =
REUSED_DIR =

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/own_checks.time $(foreach check,$(OWN_CHECKS),$(CHECKS_DIR)/$(word 2,$(subst :, ,$(check))).out)
	@for check in $(OWN_CHECKS); do \
	    start=$$(date +%s); \
	    $(CHECKS_MAKE) check-$${check%%:*} > /dev/null 2>&1; \
	    echo "$${check#*:} $$(( $$(date +%s) - start )) s" >> $(CHECKS_DIR)/own_checks.time; \
	done; \
	passed=0; failed=0; broken=0; \
	echo "OWN CHECKS on $(CHECK_DEF) at $(CHECK_GRADE) MHz"; \
	for check in $(OWN_CHECKS) $(REUSED_CHECKS); do \
	    name=$${check#*:}; \
	    line=$$(grep -s "^CHECK $$name " $(CHECKS_DIR)/$$name.out | tail -1); \
	    case " $(REUSED_CHECKS) " in *" $$check "*) \
	        line=$$(grep -s "^CHECK $$name " $(REUSED_DIR)/$$name.out | tail -1); \
	        if [ -z "$$line" ]; then line="CHECK $$name FAIL cannot run: no result in $(REUSED_DIR)"; \
	        elif [ $(REUSED_DIR)/$$name.out -ot $(CHECK_DEF) ]; then \
	            line="CHECK $$name FAIL cannot run: $(REUSED_DIR)/$$name.out is older than $(CHECK_DEF)"; \
	        else line="$$line (taken from $(REUSED_DIR))"; fi ;; \
	    esac; \
	    if [ -z "$$line" ]; then line="CHECK $$name FAIL cannot run: its inputs could not be made"; fi; \
	    echo "$$line"; \
	    case "$$line" in \
	        *" PASS "*) passed=$$((passed + 1)) ;; \
	        *"cannot run"*) broken=$$((broken + 1)) ;; \
	        *) failed=$$((failed + 1)) ;; \
	    esac; \
	done; \
	echo "$$passed passed, $$((failed + broken)) failed ($$broken could not run)"; \
	[ $$failed -eq 0 ] && [ $$broken -eq 0 ]

# SECOND GRADE
# The design figures and the power runs depend on the clock, so they run again at 1,500 MHz into a
# folder of their own, on the netlist that the 1,350 MHz run wrote. Scan shift and its scan_en timing
# run at 200 MHz at either grade, and neither the reset from X nor the spares depend on the clock
# period, so their results are taken from the 1,350 MHz run and not repeated.
CHECKS_DIR_1500 ?= build/checks_1500

.PHONY: own-checks-1500
own-checks-1500: $(CHECK_NETLIST)
	@$(CHECKS_MAKE) own-checks CHECK_GRADE=1500 CHECKS_DIR=$(CHECKS_DIR_1500) CHECK_NETLIST=$(CHECK_NETLIST) \
	    OWN_CHECKS="figures:design_figures power:power_ratio" \
	    REUSED_CHECKS="scan:scan_shift scan-enable:scan_enable xprop:xprop_reset spares:spare_cells" REUSED_DIR=$(CHECKS_DIR)

# BAD INPUTS
# Each check must fail on its faulty case of tests/cases/checks_bad, for the reason named here. The
# runs keep their files in a folder of their own.
BAD = tests/cases/checks_bad
BAD_DIR = $(CHECKS_DIR)/bad
BAD_NETLIST = $(CHECKS_DIR)/10_detail_place.v
SPARES_BAD = tests/cases/spares_bad

.PHONY: checks-bad
checks-bad: $(BAD_NETLIST)
	@mkdir -p $(BAD_DIR)
	! CHECKS_DIR=$(BAD_DIR) $(TCLSH) scripts/scan_shift.tcl $(BAD_NETLIST) $(BAD)/short_chains.txt > $(BAD_DIR)/scan.out 2>&1
	grep -q "^CHECK scan_shift FAIL .*16 of [0-9]* netlist flops in chains, chains failing: 0 (measured" $(BAD_DIR)/scan.out
	! CHECKS_DIR=$(BAD_DIR) $(TCLSH) scripts/scan_shift.tcl $(BAD_NETLIST) $(BAD)/unparsed_chains.txt > $(BAD_DIR)/scan_list.out 2>&1
	grep -q "^CHECK scan_shift FAIL cannot run: .*line 3 cannot be read" $(BAD_DIR)/scan_list.out
	! CHECKS_DIR=$(BAD_DIR) $(TCLSH) scripts/xprop_reset.tcl $(BAD)/unreset_outputs.v > $(BAD_DIR)/xprop.out 2>&1
	grep -q "^CHECK xprop_reset FAIL rtl 0 of .*; netlist [1-9][0-9]* of .* unknown output.*first beats wrong" $(BAD_DIR)/xprop.out
	! CHECKS_DIR=$(BAD_DIR) $(GRADED) FIGURES_PLACED_DEF=$(BAD)/gating_slvt.def FIGURES_DEF=$(BAD)/gating_slvt.def \
	    $(CHECK_STA_RUN) scripts/design_figures.tcl > $(BAD_DIR)/figures.out 2>&1
	grep -q "^CHECK design_figures FAIL .*clock gating 33.3% of 3 flops .*SLVT 66.7% of 6 cells" $(BAD_DIR)/figures.out
	! CHECKS_DIR=$(BAD_DIR) GRADE=1350 FIGURES_PLACED_DEF=$(BAD)/clock_spread.def FIGURES_DEF=$(BAD)/clock_spread.def \
	    $(CHECK_STA_RUN) scripts/design_figures.tcl > $(BAD_DIR)/figures_tree.out 2>&1
	grep -q "^CHECK design_figures FAIL .*; ss insertion .*(at most 370), skew .*(at most 50),.*, MISSED: skew, port band; ff insertion .*(at most 370), skew .*(at most 45),.*, MISSED: skew, port band;.*for a 740.7 ps clock" $(BAD_DIR)/figures_tree.out
	! CHECKS_DIR=$(BAD_DIR) GRADE=1500 FIGURES_PLACED_DEF=$(BAD)/clock_spread.def FIGURES_DEF=$(BAD)/clock_spread.def \
	    $(CHECK_STA_RUN) scripts/design_figures.tcl > $(BAD_DIR)/figures_tree_1500.out 2>&1
	grep -q "^CHECK design_figures FAIL .*; ss insertion .*(at most 333), skew .*(at most 46),.*, MISSED: skew, port band; ff insertion .*(at most 333), skew .*(at most 41),.*, MISSED: skew, port band;.*for a 666.6 ps clock" $(BAD_DIR)/figures_tree_1500.out
	grep -q "^CHECK design_figures FAIL .*; spares none, MISSED: no spare groups;" $(BAD_DIR)/figures.out
	! CHECKS_DIR=$(BAD_DIR) $(GRADED) FIGURES_PLACED_DEF=$(BAD)/spares_far.def FIGURES_DEF=$(BAD)/spares_far.def \
	    $(CHECK_STA_RUN) scripts/design_figures.tcl > $(BAD_DIR)/figures_spares.out 2>&1
	grep -q "^CHECK design_figures FAIL .*clock gating 100.0% of 1 flops .*SLVT 0.0% of 3 cells (limit 28%; 4 spares apart, 0 spares in use counted), 0 SLVT cells; spares 4 cells left in 1 groups, .*, MISSED: reach;" $(BAD_DIR)/figures_spares.out
	CHECKS_DIR=$(BAD_DIR) SPARES_SETTINGS=$(SPARES_BAD)/settings.tcl SPARES_BEFORE=$(SPARES_BAD)/placed.def \
	    SPARES_AFTER=$(SPARES_BAD)/legalised.def $(CHECK_STA_RUN) scripts/check_spares.tcl > $(BAD_DIR)/spares_good.out 2>&1
	grep -q "^CHECK spare_cells PASS 1 groups, 5 cells " $(BAD_DIR)/spares_good.out
	@for case in "resized:spare_lane0a_1 is NAND2x2_ASAP7_75t_R, was NAND2x1" "removed:spare_lane0a_0 is gone" \
	    "buffered:spare_lane0a_0 pins A {in net1}" "untied:spare_lane0a_1/B is on no net"; do \
	    name=$${case%%:*}; before=$$([ $$name = untied ] && echo untied || echo placed); \
	    ! CHECKS_DIR=$(BAD_DIR) SPARES_SETTINGS=$(SPARES_BAD)/settings.tcl SPARES_BEFORE=$(SPARES_BAD)/$$before.def \
	        SPARES_AFTER=$(SPARES_BAD)/$$name.def $(CHECK_STA_RUN) scripts/check_spares.tcl > $(BAD_DIR)/spares_$$name.out 2>&1 || exit 1; \
	    grep -q "^CHECK spare_cells FAIL .*$${case#*:}" $(BAD_DIR)/spares_$$name.out || exit 1; \
	done
	CHECKS_DIR=$(BAD_DIR) SPARES_SETTINGS=$(SPARES_BAD)/settings.tcl SPARES_BEFORE=$(SPARES_BAD)/placed.def \
	    SPARES_AFTER=$(SPARES_BAD)/eco_used.def SPARES_USED=$(SPARES_BAD)/eco_spares.txt \
	    $(CHECK_STA_RUN) scripts/check_spares.tcl > $(BAD_DIR)/spares_eco.out 2>&1
	grep -q "^CHECK spare_cells PASS .*1 in use as named" $(BAD_DIR)/spares_eco.out
	! CHECKS_DIR=$(BAD_DIR) SPARES_SETTINGS=$(SPARES_BAD)/settings.tcl SPARES_BEFORE=$(SPARES_BAD)/placed.def \
	    SPARES_AFTER=$(SPARES_BAD)/eco_used.def $(CHECK_STA_RUN) scripts/check_spares.tcl > $(BAD_DIR)/spares_eco_unnamed.out 2>&1
	grep -q "^CHECK spare_cells FAIL .*spare_lane0a_1 pins A {in a}" $(BAD_DIR)/spares_eco_unnamed.out
	! CHECKS_DIR=$(BAD_DIR) SPARES_SETTINGS=$(SPARES_BAD)/settings.tcl SPARES_BEFORE=$(SPARES_BAD)/placed.def \
	    SPARES_AFTER=$(SPARES_BAD)/eco_used.def SPARES_USED=$(SPARES_BAD)/eco_spares_unused.txt \
	    $(CHECK_STA_RUN) scripts/check_spares.tcl > $(BAD_DIR)/spares_eco_unused.out 2>&1
	grep -q "^CHECK spare_cells FAIL .*spare_lane0a_0/Y is on no net" $(BAD_DIR)/spares_eco_unused.out
	! CHECKS_DIR=$(BAD_DIR) $(GRADED) $(TCLSH) scripts/power_ratio.tcl $(BAD)/unreset_outputs.v $(CHECK_PLACED_DEF) > $(BAD_DIR)/power.out 2>&1
	grep -q "^CHECK power_ratio FAIL cannot run: the idle run on the netlist mismatches" $(BAD_DIR)/power.out
	! CHECKS_DIR=$(BAD_DIR) GRADE=1350 CHECK_DESIGN=$(CHECK_DESIGN_1500) $(TCLSH) scripts/power_ratio.tcl \
	    $(BAD)/unreset_outputs.v $(CHECK_PLACED_DEF) > $(BAD_DIR)/power_grade.out 2>&1
	grep -q "^CHECK power_ratio FAIL cannot run: GRADE 1350 is not the 1500 MHz clock of $(CHECK_DESIGN_1500)" $(BAD_DIR)/power_grade.out
	@grep -h "^CHECK" $(BAD_DIR)/*.out

# The shift constraints with scan_en held high by case analysis, which takes every path from it:
# every load of scan_en must then be found unconstrained at both corners.
.PHONY: check-scan-enable-bad
check-scan-enable-bad: THREADS = $(CHECK_THREADS)
check-scan-enable-bad:
	@mkdir -p $(BAD_DIR)
	{ cat $(CHECK_SHIFT_SDC); echo "set_case_analysis 1 [get_ports scan_en]"; } > $(BAD_DIR)/scan_en_held.sdc
	! CHECKS_DIR=$(BAD_DIR) ENABLE_SDC=$(BAD_DIR)/scan_en_held.sdc $(SCAN_ENABLE_CHECK) > $(BAD_DIR)/scan_enable.out 2>&1
	grep -q "^CHECK scan_enable FAIL .*ss: \([0-9]*\) of \1 loads unconstrained .*ff: \([0-9]*\) of \2 loads unconstrained" \
	    $(BAD_DIR)/scan_enable.out
	@grep -h "^CHECK" $(BAD_DIR)/scan_enable.out

# HAND-OFF VIEWS
# The views of make handoff against each other and against the flat block at SS and FF. The faulty
# cases of tests/cases/handoff_bad are made from the views, and each must fail for its own reason.
HANDOFF ?= build/handoff
HANDOFF_BAD = tests/cases/handoff_bad
HANDOFF_BAD_DIR = $(CHECKS_DIR)/handoff_bad
HANDOFF_CHECK = HANDOFF_DIR=$(HANDOFF) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) $(TCLSH) scripts/check_handoff.tcl

.PHONY: check-handoff check-handoff-bad
check-handoff:
	$(call run_check,handoff,$(HANDOFF_CHECK))

# The abstract of the last layout against release 1.2's, which make release-build writes from that
# release's commit: the respin keeps its pins and obstructions. The release 1.0 abstract must differ.
RELEASE_1_2_LEF = build/releases/1.2/build/handoff/natore_sic.lef

$(RELEASE_1_2_LEF):
	$(MAKE) --no-print-directory release-build RELEASE=1.2

.PHONY: check-abstract
check-abstract: $(HANDOFF)/natore_sic.lef $(RELEASE_1_2_LEF) $(HANDOFF_BAD_DIR)/release_1_0.lef
	$(PYTHON) scripts/compare_abstract.py $(HANDOFF)/natore_sic.lef $(RELEASE_1_2_LEF)
	! $(PYTHON) scripts/compare_abstract.py $(HANDOFF)/natore_sic.lef $(HANDOFF_BAD_DIR)/release_1_0.lef

# The release 1.0 abstract is written again from the final layout, as that release wrote it: its
# gzip is over 1 MB, too large to keep in the repository.
$(HANDOFF_BAD_DIR)/release_1_0.lef: $(FLOW_BUILD)/$(FLOW_FINAL).odb $(HANDOFF_BAD)/release_1_0.tcl
	@mkdir -p $(@D)
	HANDOFF_STAGE=$(FLOW_FINAL) HANDOFF_LEF=$@ $(LAYOUT_RUN) -log $(HANDOFF_BAD_DIR)/release_1_0_lef.log \
	    $(HANDOFF_BAD)/release_1_0.tcl > /dev/null || { tail -20 $(HANDOFF_BAD_DIR)/release_1_0_lef.log; exit 1; }

check-handoff-bad: $(HANDOFF_BAD_DIR)/release_1_0.lef
	@mkdir -p $(HANDOFF_BAD_DIR)
	sed -f $(HANDOFF_BAD)/renamed_pin.sed $(HANDOFF)/natore_sic.lef > $(HANDOFF_BAD_DIR)/renamed_pin.lef
	! CHECKS_DIR=$(HANDOFF_BAD_DIR) HANDOFF_LEF=$(HANDOFF_BAD_DIR)/renamed_pin.lef $(HANDOFF_CHECK) \
	    > $(HANDOFF_BAD_DIR)/renamed_pin.out 2>&1
	grep -q "^CHECK handoff FAIL [0-9]* faults (rx_tvalid missing from the LEF; rx_valid of the LEF is no netlist port" \
	    $(HANDOFF_BAD_DIR)/renamed_pin.out
	$(TCLSH) $(HANDOFF_BAD)/edited_model.tcl $(HANDOFF)/natore_sic_ss.lib $(HANDOFF_BAD_DIR)/edited_model_ss.lib
	! CHECKS_DIR=$(HANDOFF_BAD_DIR) HANDOFF_SS=$(HANDOFF_BAD_DIR)/edited_model_ss.lib $(HANDOFF_CHECK) \
	    > $(HANDOFF_BAD_DIR)/edited_model.out 2>&1
	grep -q "^CHECK handoff FAIL [0-9]* faults (ss tx_tdata\[[0-9]*\] setup .* in the model" $(HANDOFF_BAD_DIR)/edited_model.out
	! CHECKS_DIR=$(HANDOFF_BAD_DIR) HANDOFF_FF=$(HANDOFF_BAD_DIR)/missing_ff.lib $(HANDOFF_CHECK) \
	    > $(HANDOFF_BAD_DIR)/missing_view.out 2>&1
	grep -q "^CHECK handoff FAIL cannot run: no file $(HANDOFF_BAD_DIR)/missing_ff.lib" $(HANDOFF_BAD_DIR)/missing_view.out
	! CHECKS_DIR=$(HANDOFF_BAD_DIR) HANDOFF_LEF=$(HANDOFF_BAD_DIR)/release_1_0.lef $(HANDOFF_CHECK) \
	    > $(HANDOFF_BAD_DIR)/release_1_0.out 2>&1
	grep -q "^CHECK handoff FAIL [0-9]* faults (M1 open [0-9.]* um2 outside pin access, largest (.*); M2 open" \
	    $(HANDOFF_BAD_DIR)/release_1_0.out
	$(TCLSH) $(HANDOFF_BAD)/covered_supply.tcl $(HANDOFF)/natore_sic.lef $(HANDOFF_BAD_DIR)/covered_supply.lef
	! CHECKS_DIR=$(HANDOFF_BAD_DIR) HANDOFF_LEF=$(HANDOFF_BAD_DIR)/covered_supply.lef $(HANDOFF_CHECK) \
	    > $(HANDOFF_BAD_DIR)/covered_supply.out 2>&1
	grep -q "^CHECK handoff FAIL [0-9]* faults (M8 obstructed over the whole block; M9 obstructed over the whole block; 2 pins obstructed on M9" \
	    $(HANDOFF_BAD_DIR)/covered_supply.out
	! CHECKS_DIR=$(HANDOFF_BAD_DIR) HANDOFF_SHIFT_SS=$(HANDOFF)/natore_sic_ss.lib $(HANDOFF_CHECK) \
	    > $(HANDOFF_BAD_DIR)/func_as_shift.out 2>&1
	grep -q "^CHECK handoff FAIL 2 faults (ss shift scan_en setup checked in one view only; ss shift scan_en hold checked in one view only)" \
	    $(HANDOFF_BAD_DIR)/func_as_shift.out
	@grep -h "^CHECK" $(HANDOFF_BAD_DIR)/*.out

endif
