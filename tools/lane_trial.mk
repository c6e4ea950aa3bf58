# One lane synthesised and placed alone at the 1,500 MHz grade.
# make lane-trial [LANE_REBUILD=adders,products] [LANE_INDEX=2] [LANE_REPAIR_HOOK=1] [LANE_THREADS=4]
# make lane-trial-edges [LANE_EDGES_FROM=build/releases/2.0/build/flow]

GATESYN ?= gatesyn
LAYPNR ?= laypnr
LAYOUT_HOOKS ?= tools/laypnr_hooks.tcl
LANE_TRIAL_DIR ?= build/lane_trial
LANE_INDEX ?= 2
LANE_THREADS ?= 4
LANE_REBUILD ?= none
LANE_REPAIR_HOOK ?= 0
LANE_FILES = rtl/sic_pkg.sv rtl/sic_clock_gate.sv rtl/sic_lane.sv

lane_comma := ,
LANE_RUN = $(LANE_TRIAL_DIR)/lane$(LANE_INDEX)$(if $(filter none,$(LANE_REBUILD)),,_rebuild_$(subst $(lane_comma),_,$(LANE_REBUILD)))$(if $(filter 1,$(LANE_REPAIR_HOOK)),_hook)
LANE_NETLIST = $(LANE_RUN)/synth/sic_lane.v
LANE_DB = $(LANE_RUN)/lane_trial.odb

.PHONY: lane-trial lane-trial-edges

lane-trial: $(LANE_DB)
	@grep -h "FLOW-040" $(LANE_RUN)/synth.log
	@cat $(LANE_RUN)/synth/results.rpt $(LANE_RUN)/synth/flavours.rpt
	@cat $(LANE_RUN)/reports/placed_summary.rpt $(LANE_RUN)/reports/placed_stages.rpt
	@head -2 $(LANE_RUN)/reports/placed_timing.rpt

# SYNTHESIS
$(LANE_NETLIST): tools/synth_lane.tcl constraints/lane_trial.sdc $(LANE_FILES)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth_lane.tcl $(@D) $(LANE_INDEX) $(LANE_THREADS) $(LANE_REBUILD) $(LANE_FILES) \
	    > $(LANE_RUN)/synth.log 2>&1 || { tail -20 $(LANE_RUN)/synth.log; exit 1; }

# PLACEMENT
# One layout session from the netlist to the legal placement and its timing.
$(LANE_DB): $(LANE_NETLIST) flow/lane_trial.tcl flow/lane_stages.tcl flow/settings.tcl flow/stage.tcl constraints/lane_trial.sdc
	FLOW_BUILD=$(LANE_RUN) FLOW_NETLIST=$(LANE_NETLIST) FLOW_THREADS=$(LANE_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    LANE_REPAIR_HOOK=$(LANE_REPAIR_HOOK) \
	    $(LAYPNR) -threads $(LANE_THREADS) -no_splash -exit -log $(LANE_RUN)/lane_trial.log flow/lane_trial.tcl \
	    > /dev/null || { tail -20 $(LANE_RUN)/lane_trial.log; exit 1; }

# PORT DELAYS
# Arrivals at a lane's edge and what the paths beyond it need, on release 2.0's placed database at
# its own grade, from which the trial's port delays are taken.
LANE_EDGES_FROM ?= build/releases/2.0/build/flow

lane-trial-edges: flow/lane_edges.tcl flow/lane_stages.tcl
	@mkdir -p $(LANE_TRIAL_DIR)
	GRADE=1350 FLOW_BUILD=$(LANE_EDGES_FROM) FLOW_THREADS=$(LANE_THREADS) LANE_INDEX=$(LANE_INDEX) \
	    LANE_EDGES_REPORT=$(LANE_TRIAL_DIR)/edges.rpt LANE_STAGES_REPORT=$(LANE_TRIAL_DIR)/edges_stages.rpt \
	    $(LAYPNR) -threads $(LANE_THREADS) -no_splash -exit -log $(LANE_TRIAL_DIR)/edges.log flow/lane_edges.tcl \
	    > /dev/null || { tail -20 $(LANE_TRIAL_DIR)/edges.log; exit 1; }
	@cat $(LANE_TRIAL_DIR)/edges.rpt $(LANE_TRIAL_DIR)/edges_stages.rpt
