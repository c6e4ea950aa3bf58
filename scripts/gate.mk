# SPEED GRADE GATE
# Release 2.0's layouts timed at 1,500 MHz. make release-build RELEASE=2.0 builds the input folder;
# its routed DEF, and the DEF that the timed database writes, must carry release 2.0's recorded hash.
GATE_BUILD ?= build/releases/2.0/build/flow
GATE_DIR = build/gate
GATE_THREADS = 4
GATE_INPUTS = 10_detail_place.odb 10_detail_place.def 15_eco.odb 15_eco.def 15_eco.spef
GATE_SESSIONS = $(foreach stage,10_detail_place 15_eco,$(foreach corner,ss ff,$(GATE_DIR)/$(stage)_$(corner)_figures.txt))
GATE_COMMON = scripts/gate_timing.tcl constraints/func.sdc flow/stage.tcl flow/settings.tcl $(GATE_DIR)/inputs.sha256

.PHONY: speed-gate
speed-gate: $(GATE_DIR)/speed_gate.rpt
	@cat $<

# INPUT
$(GATE_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -n "$(RELEASE_DEF_2.0)" || { echo "speed-gate: release 2.0 has no recorded DEF hash"; exit 1; }
	@for file in $(GATE_INPUTS); do \
	    test -f $(GATE_BUILD)/$$file || { echo "speed-gate: no $(GATE_BUILD)/$$file (make release-build RELEASE=2.0)"; exit 1; }; \
	done
	@cd $(GATE_BUILD) && sha256sum $(GATE_INPUTS) > $(abspath $@).new
	@built=$$(awk '$$2 == "15_eco.def" { print $$1 }' $@.new); \
	if [ "$$built" != "$(RELEASE_DEF_2.0)" ]; then \
	    echo "speed-gate: $(GATE_BUILD)/15_eco.def has SHA-256 $$built, not release 2.0's $(RELEASE_DEF_2.0)"; \
	    rm -f $@.new; exit 1; \
	fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "speed-gate: $(GATE_BUILD)/15_eco.def is release 2.0's layout"

# SESSIONS
# One layout session for each stage and corner, four threads each. A stage's FF session waits for its
# SS session, so that no more than two run side by side.
$(GATE_DIR)/%_figures.txt: THREADS = $(GATE_THREADS)
$(GATE_DIR)/10_detail_place_ff_figures.txt: | $(GATE_DIR)/10_detail_place_ss_figures.txt
$(GATE_DIR)/15_eco_ff_figures.txt: | $(GATE_DIR)/15_eco_ss_figures.txt

$(GATE_DIR)/%_figures.txt: $(GATE_COMMON)
	@name=$*; stage=$${name%_*}; corner=$${name##*_}; \
	timed=$$([ $$name = 15_eco_ss ] && echo $(GATE_DIR)/15_eco_timed.def); \
	rm -f $(GATE_DIR)/speed_gate.rpt; [ -z "$$timed" ] || rm -f $(GATE_DIR)/15_eco_timed.sha256; \
	GRADE=1500 GATE_STAGE=$$stage GATE_CORNER=$$corner GATE_BUILD=$(GATE_BUILD) GATE_OUT=$(GATE_DIR) \
	    GATE_TIMED_DEF=$$timed $(LAYOUT_RUN) -log $(GATE_DIR)/$*.log scripts/gate_timing.tcl > /dev/null \
	    || { grep -v "STA-0106" $(GATE_DIR)/$*.log | tail -20; rm -f $@ $$timed; exit 1; }; \
	if [ -n "$$timed" ]; then \
	    hash=$$(sha256sum < $$timed | cut -d ' ' -f 1); rm -f $$timed; \
	    if [ "$$hash" != "$(RELEASE_DEF_2.0)" ]; then \
	        echo "speed-gate: the timed 15_eco.odb writes a DEF with SHA-256 $$hash, not release 2.0's"; rm -f $@; exit 1; \
	    fi; \
	    echo "15_eco.odb as timed writes the DEF $$hash, release 2.0's" > $(GATE_DIR)/15_eco_timed.sha256; \
	fi
	@echo "speed-gate: $* timed"

# REPORT
$(GATE_DIR)/speed_gate.rpt: $(GATE_SESSIONS) scripts/gate_report.py
	$(PYTHON) scripts/gate_report.py $(GATE_DIR) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
