# Natore-SIC build: cases, simulation, layout up to placement, and sign-off runs.
# The tool commands are in tools/tools.mk; the layout stages in flow/flow.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/natore_sic_eco1.toml
RELEASE_1_1_CONFIG = signoff/natore_sic.toml

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include tools/eco.mk
include tb/bench.mk
include scripts/checks.mk
-include model/murphi/model.mk

.PHONY: help cases bench function mutants synth place check-floorplan early ci signoff picture release

help:
	@echo "make ci          what CI runs: sign-off groups, bench checks, layout through the ECO, checks, equivalence"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make bench       sign-off groups lock, design and bench"
	@echo "make sim         every bench run in the simulator, with the SRAM models of tb/"
	@echo "make sim-eco     every bench run of ECO 1 on its patched RTL"
	@echo "make place       synthesis and layout up to detailed placement"
	@echo "make early       sign-off --early on the placed design"
	@echo "make model       Murphi models of the bank protocol and the switch sequencer"
	@echo "make own-checks  scan shift, reset from X, design figures and power ratios"
	@echo "make signoff     the whole sign-off run, recorded, and the own checks beside it"
	@echo "make release     the sign-off release run on the built layout"

# CASES
# Stimulus and expected outputs come from the reference model; the files say so.
cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench: $(ECO_BUILD)/rtl.done
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants: $(ECO_BUILD)/rtl.done
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

# Bench, coverage and mutants in one run, as CI takes them.
function: $(ECO_BUILD)/rtl.done
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# LAYOUT
synth: flow-synth
place: flow-place
check-floorplan: flow-check
picture: flow-picture

early: flow-place
	$(SIGNOFF) run $(RELEASE_1_1_CONFIG) --early $(FLOW_BUILD)/10_detail_place.def --out build/signoff/early

# CI
# make sim builds the bench with its operand-hold checks, which reach inside the design and so stay
# out of the sign-off bench; make sim-eco runs every bench run of ECO 1 on its patched RTL. The
# function groups run on ECO 1's configuration. The layout runs through detailed routing, the
# repair round of release 1.1 and the functional ECO of release 1.2; flow-judge fails on any finding
# of that layout that signoff/pending does not list. The equivalence proofs take the frozen RTL's
# synthesized and routed netlists, and the patched RTL's synthesized netlist and the ECO's layout.
ci: function sim sim-eco sim-eco-bad lanes flow-judge flow-judge-bad check-floorplan early equivalence

# SIGN-OFF
# The whole sign-off run, recorded in runs/signoff.csv, and beside it the project's own checks on the
# same routed layout: scan shift, reset from X, figures, power. Each runs to its end whatever the
# other gives. Four sign-off cores and the own checks fit the machine's memory together.
SIGNOFF_JOBS ?= 4
.PHONY: signoff-run
signoff: flow-gds flow-results $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory -k -j 2 signoff-run own-checks

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full

# RELEASE
# The sign-off command's release bars on the same built layout, after make signoff: every check runs
# and nothing may stand in signoff/pending.
release: flow-gds flow-results $(ECO_SYNTH_NETLIST)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release
