# Tool commands for synthesis and layout. The flow's own rules are in flow/flow.mk.

THREADS ?= 8
# The layout is built and timed at the 1,500 MHz grade, whatever GRADE the shell may hold.
LAYOUT_GRADE = 1500
DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

# SYNTHESIS
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
RTL_TOP = $(shell jq -r '.top' $(DESIGN_JSON))
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/natore_sic.v
SYNTH_INPUTS = tools/synth.tcl constraints/func.sdc $(DESIGN_JSON) $(RTL_FILES)

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	GRADE=$(LAYOUT_GRADE) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(RTL_TOP) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.rpt

# LAYOUT
# A stage runs as one layout session that reads the earlier stage's database. The settings that
# only laypnr knows stand in LAYOUT_HOOKS, which every stage reads.
LAYOUT_HOOKS = tools/laypnr_hooks.tcl
LAYOUT_RUN = GRADE=$(LAYOUT_GRADE) LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_THREADS=$(THREADS) FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(SYNTH_NETLIST) \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit

# PICTURES AND CHECKS
# The open OpenROAD reads the DEF, since it cannot read the layout tool's database.
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so every job runs in
# the real build folder with its inputs one folder below. scan_en is held low, and the scan outputs,
# which the RTL ties low and the layout drives from the chains, leave both designs.
EQCHECK ?= eqcheck
EQ_DIR := $(shell realpath -m build)/eqcheck
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
EQ_WALL = 3600

$(EQ_DIR)/in/ref.v: $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(RTL_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out -o $@ \
	    --findings $(EQ_DIR)/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

# equivalence-NAME proves a netlist against the RTL. Every array index of the RTL stays inside its array,
# so the netlist has to agree whatever value an x of the reference holds.
.PHONY: equivalence
equivalence: equivalence-synth equivalence-routed equivalence-routed-bad

define eq_job
.PHONY: equivalence-$(1)
equivalence-$(1): $(EQ_DIR)/in/ref.v $(2) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/in/hints && cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	$(PYTHON) tools/eq_netlist.py $(2) $(EQ_DIR)/in/$(1).v $(RTL_TOP) scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(1).v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(RTL_TOP)'"; \
	  echo "verilog_design2_top: '$(RTL_TOP)'"; \
	  echo "liberty_files: [$$$$(echo $(EQ_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "report_json: $(1).json"; \
	  echo "log_file: $(1).log"; } > $(EQ_DIR)/$(1).yaml
	cd $(EQ_DIR) && $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$$$?; tail -5 $(1).out; \
	    if [ $$$$status -ne 0 ]; then echo "eqcheck $(1): exit $$$$status, not proved"; exit 1; fi
endef

# ROUTED NETLIST
# equivalence-NAME of eq_netlist_job proves a layout's netlist against the synthesised netlist, which
# equivalence-synth proves against the RTL. Against the RTL itself the routed netlist was left
# undecided four times (no relation between the registers found: in 14 minutes on the layout before
# the clock gate merge, after 2,502 s from the reset, in 13 minutes on release 2.0's layout and in 15
# there with clock_gates: as_enables); against the synthesised netlist, whose register names the
# layout keeps, release 2.0's routed netlist was proved in 2 minutes 40 seconds on 8 threads. Both
# jobs are one-way (mode replace: each power-up of the candidate acts as one of the golden's), so the
# two proofs chain from the RTL to the layout. Of the keys that let something off, the job names only
# constants (scan_en held low); registers are free, as mode replace has them, and macros are compared
# at their pins. The registers that the tree's clock gate merge moved to another gate of the same
# enable and clock needed no cloned_gates key.
# equivalence-NAME-bad runs the same job on a copy in which the buffer of output EQ_FAULT_PORT is an
# inverter (tools/eq_fault.py), and passes only when the checker finds the difference (exit 1).
EQ_FAULT_PORT = cx_tdata[0]

define eq_netlist_yaml
	{ echo "input_paths:"; \
	  echo "  - ['in/$(1)_golden.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(2).v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(RTL_TOP)'"; \
	  echo "verilog_design2_top: '$(RTL_TOP)'"; \
	  echo "liberty_files: [$$$$(echo $(EQ_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "report_json: $(2).json"; \
	  echo "log_file: $(2).log"; } > $(EQ_DIR)/$(2).yaml
endef

define eq_netlist_job
.PHONY: equivalence-$(1) equivalence-$(1)-bad
equivalence-$(1): $(EQ_DIR)/in/ref.v $(2) $(3)
	$(PYTHON) tools/eq_netlist.py $(2) $(EQ_DIR)/in/$(1)_golden.v $(RTL_TOP) scan_out
	$(PYTHON) tools/eq_netlist.py $(3) $(EQ_DIR)/in/$(1).v $(RTL_TOP) scan_out
	$(call eq_netlist_yaml,$(1),$(1))
	cd $(EQ_DIR) && $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$$$?; tail -5 $(1).out; \
	    if [ $$$$status -ne 0 ]; then echo "eqcheck $(1): exit $$$$status, not proved"; exit 1; fi

equivalence-$(1)-bad: $(EQ_DIR)/in/ref.v $(2) $(3)
	$(PYTHON) tools/eq_netlist.py $(2) $(EQ_DIR)/in/$(1)_golden.v $(RTL_TOP) scan_out
	$(PYTHON) tools/eq_fault.py $(3) $(EQ_DIR)/$(1)_bad_full.v '$(EQ_FAULT_PORT)'
	$(PYTHON) tools/eq_netlist.py $(EQ_DIR)/$(1)_bad_full.v $(EQ_DIR)/in/$(1)_bad.v $(RTL_TOP) scan_out
	rm -f $(EQ_DIR)/$(1)_bad_full.v
	$(call eq_netlist_yaml,$(1),$(1)_bad)
	cd $(EQ_DIR) && $(EQCHECK) --config $(1)_bad.yaml > $(1)_bad.out 2>&1; status=$$$$?; tail -3 $(1)_bad.out; \
	    if [ $$$$status -ne 1 ]; then echo "eqcheck $(1)_bad: exit $$$$status where the faulty netlist must give 1"; exit 1; fi; \
	    echo "eqcheck $(1)_bad: the inverted $(EQ_FAULT_PORT) was found (exit 1), as it must be"
endef

# MUTANT SURVIVORS
# equivalence-mutant-N proves survivor N of the sign-off's mutant draw equal to the RTL at the ports, from
# the reset. The mutated RTL that scripts/mutant_rtl.py writes is the golden, and the synthesised
# netlist of the unmutated RTL, which equivalence-synth proves, is the candidate.
MUTANT_WALL ?= 1800

equivalence-mutant-%: $(SYNTH_NETLIST)
	@mkdir -p $(EQ_DIR)/in $(EQ_DIR)/mutant/$*
	$(PYTHON) scripts/mutant_rtl.py $* . $(EQ_DIR)/mutant/$*/rtl > $(EQ_DIR)/mutant/$*/files.txt
	cd $(EQ_DIR)/mutant/$*/rtl && $(GATESYN) ref --top $(RTL_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    -o $(EQ_DIR)/in/mutant_$*.v --findings $(EQ_DIR)/mutant/$*/ref.findings $(RTL_FILES) \
	    > $(EQ_DIR)/mutant/$*/ref.log 2>&1 || { tail -20 $(EQ_DIR)/mutant/$*/ref.log; exit 1; }
	rm -rf $(EQ_DIR)/in/hints && cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	$(PYTHON) tools/eq_netlist.py $(SYNTH_NETLIST) $(EQ_DIR)/in/synth.v $(RTL_TOP) scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/mutant_$*.v', 'in/mutant_$*.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/mutant_$*.v.boxes']"; \
	  echo "verilog_design1_top: '$(RTL_TOP)'"; \
	  echo "verilog_design2_top: '$(RTL_TOP)'"; \
	  echo "liberty_files: [$$(echo $(EQ_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_WALL)"; \
	  echo "report_json: mutant_$*.json"; \
	  echo "log_file: mutant_$*.log"; } > $(EQ_DIR)/mutant_$*.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config mutant_$*.yaml > mutant_$*.out 2>&1; status=$$?; tail -5 mutant_$*.out; \
	    if [ $$status -ne 0 ]; then echo "eqcheck mutant $*: exit $$status, not proved"; exit 1; fi
