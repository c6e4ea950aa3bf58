# Tool commands for synthesis and layout. The flow's own rules are in flow/flow.mk.

THREADS ?= 8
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
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(RTL_TOP) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.rpt

# LAYOUT
# A stage runs as one layout session that reads the earlier stage's database.
LAYOUT_RUN = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(SYNTH_NETLIST) $(LAYPNR) -threads $(THREADS) -no_splash -exit

# PICTURES AND CHECKS
# The open OpenROAD reads the DEF, since it cannot read the layout tool's database.
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit
