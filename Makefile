# Natore-SIC build: cases, simulation, layout up to placement, and sign-off runs.
# The tool commands are in tools/tools.mk; the layout stages in flow/flow.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/natore_sic.toml
# The speed grade: the same layout at 1,500 MHz, with its own design file (the clock period).
CONFIG_1500 = signoff/natore_sic_1500.toml
GRADE_DESIGN_1500 = designs/natore_sic_1500.json

include tools/tools.mk
include flow/flow.mk
include flow/releases.mk
include tb/bench.mk
include tb/lockstep.mk
include scripts/checks.mk
include scripts/gate.mk
include tools/lane_trial.mk
-include model/murphi/model.mk

.PHONY: help cases bench function mutants synth place check-floorplan early ci signoff picture release

help:
	@echo "make ci          what CI runs: sign-off groups, bench checks, layout, checks, equivalence"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make bench       sign-off groups lock, design and bench"
	@echo "make sim         every bench run in the simulator, with the SRAM models of tb/"
	@echo "make sim-bad     the bench on faulty cases, which it must fail"
	@echo "make place       synthesis and layout up to detailed placement"
	@echo "make early       sign-off --early on the placed design"
	@echo "make model       Murphi models of the bank protocol and the switch sequencer"
	@echo "make own-checks  scan shift, reset from X, design figures and power ratios"
	@echo "make signoff     both grades' whole sign-off runs, recorded, and the own checks beside them"
	@echo "make release     the sign-off release run on the built layout"
	@echo "make release-build RELEASE=1.2  an old release's layout and views from its commit"

# CASES
# Stimulus and expected outputs come from the reference model; the files say so.
cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

# Bench, coverage and mutants in one run, as CI takes them.
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# SPEED GRADE
# The grade's design file is design.json with the clock at 0.6666 ns, written by grade-design;
# grade-design-check fails when the committed file is not what the script writes now.
.PHONY: grade-design grade-design-check lock-1500
grade-design:
	$(PYTHON) scripts/grade_design.py 0.6666 $(GRADE_DESIGN_1500)

grade-design-check:
	@mkdir -p build
	$(PYTHON) scripts/grade_design.py 0.6666 build/natore_sic_1500.json
	cmp build/natore_sic_1500.json $(GRADE_DESIGN_1500)

lock-1500:
	$(SIGNOFF) run $(CONFIG_1500) --only lock --out build/signoff/lock_1500

# LAYOUT
synth: flow-synth
place: flow-place
check-floorplan: flow-check
picture: flow-picture

# The placement is built for the 1,500 MHz grade, so that grade's configuration judges it.
early: flow-place
	$(SIGNOFF) run $(CONFIG_1500) --early $(FLOW_BUILD)/10_detail_place.def --out build/signoff/early

# CI
# make sim builds the bench with its operand-hold checks, which reach inside the design and so stay
# out of the sign-off bench. The lockstep run holds the RTL to release 2.0's at every port. The
# layout runs at 1,500 MHz through detailed routing and the repair round; flow-judge fails on any
# finding of that layout that tb/pending does not list. The equivalence proofs take the synthesized
# and routed netlists.
ci: function lock-1500 grade-design-check sim sim-bad lanes lockstep-short flow-judge flow-judge-bad check-floorplan \
    early equivalence

# SIGN-OFF
# The layout is built once and signed off at both grades, one whole run after the other, each
# recorded in runs/signoff.csv. Beside them run the project's own checks on the same routed layout:
# scan shift, reset from X, figures and power at 1,350 MHz, then figures and power at 1,500 MHz.
# Each runs to its end whatever the others give. Four sign-off cores and the own checks fit the
# machine's memory together.
SIGNOFF_JOBS ?= 4
.PHONY: signoff-run signoff-run-1500 signoff-runs own-checks-both
signoff: flow-gds flow-results
	$(MAKE) --no-print-directory -k -j 2 signoff-runs own-checks-both

signoff-runs:
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-run-1500 || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full

signoff-run-1500:
	$(SIGNOFF) run $(CONFIG_1500) -j $(SIGNOFF_JOBS) --record --out build/signoff/full_1500

own-checks-both:
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-1500 || status=1; \
	exit $$status

# RELEASE
# The sign-off command's release bars on the same built layout, after make signoff: every check runs
# and nothing may stand in tb/pending.
release: flow-gds flow-results
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release
