# LOCKSTEP
# The current RTL and release 2.0's RTL run side by side on the same inputs from the first reset.
# cx and scan_out are compared at every edge. sts is compared as replies, switch-done events and
# error events, each within the latency that the interface gives the current RTL, and release
# 2.0's SRAM writes in the edges of the current RTL's SRAM hold are undone (tb/lockstep_tb.sv).
# Release 2.0 comes from its commit by git archive, with its modules and package renamed r20_*, so
# nothing of it reaches the source tree. Both designs take the SRAM models of tb/ and the kit's
# clock gate.

LOCKSTEP_DIR      ?= build/lockstep
LOCKSTEP_JOBS     ?= 4
LOCKSTEP_CLOCK    ?= 0.7407
LOCKSTEP_TIMEOUT  ?= 900
LOCKSTEP_PREFIX   := r20_
LOCKSTEP_MODELS   := tb/fakeram_256x64_sim.v tb/fakeram7_256x32_sim.v \
                     $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LOCKSTEP_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LOCKSTEP_RUNS     := $(shell python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")

# RUN LISTS
# Every stimulus of the sign-off bench and of make sim (the run lists of tb/bench.mk), then random
# traffic of 2,000,000 edges a seed. The seeds of LOCKSTEP_STATE_SEEDS also start every register of
# both designs from its own random value, so that state which the reset leaves alone must stay off
# the ports.
LOCKSTEP_CASES        = $(LOCKSTEP_RUNS) $(BENCH_POWER_RUNS) $(BENCH_GATING_RUNS) $(BENCH_SWITCH_RUNS)
LOCKSTEP_EDGES       ?= 2000000
LOCKSTEP_SEEDS       ?= 1 2 3 4 5 6 7 8 9 10 11 12
LOCKSTEP_STATE_SEEDS ?= 9 10 11 12
LOCKSTEP_SHORT_CASES ?= +test=workload +test=reset
LOCKSTEP_SHORT_SEEDS ?= 1 2
LOCKSTEP_SHORT_STATE_SEEDS ?= 2
LOCKSTEP_SHORT_EDGES ?= 1000000
LOCKSTEP_RANDOM_STATE = +verilator+rand+reset+2 +verilator+seed+$$seed

# RELEASE 2.0
LOCKSTEP_REF ?= 8daf62d4ba4905432758f77fda244b865cfc130d

$(LOCKSTEP_DIR)/ref/files.f: tb/lockstep_prefix.py tb/lockstep.mk
	rm -rf $(LOCKSTEP_DIR)/ref
	mkdir -p $(LOCKSTEP_DIR)/ref
	set -o pipefail; git archive $(LOCKSTEP_REF) rtl design.json | tar -x -C $(LOCKSTEP_DIR)/ref
	python3 tb/lockstep_prefix.py $(LOCKSTEP_DIR)/ref $(LOCKSTEP_PREFIX) $@

# BUILD
# $(1) build folder, $(2) RTL of the design under test. -Wno-fatal as in make sim.
define lockstep_build
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(LOCKSTEP_JOBS) \
	  --top-module lockstep_tb -Mdir $(1) $(LOCKSTEP_MODELS) $(2) \
	  $$(cat $(LOCKSTEP_DIR)/ref/files.f) tb/lockstep_tb.sv > $(1).build.log 2>&1 \
	  || { tail -20 $(1).build.log; exit 1; }
endef

$(LOCKSTEP_DIR)/current/Vlockstep_tb: $(LOCKSTEP_MODELS) design.json $(LOCKSTEP_RTL) tb/lockstep_tb.sv \
                                      $(LOCKSTEP_DIR)/ref/files.f
	$(call lockstep_build,$(LOCKSTEP_DIR)/current,$(LOCKSTEP_RTL))

# RUNS
# $(1) binary, $(2) runs (+test=NAME or seed=N), $(3) edges of a random run, $(4) seeds with a random
# start state. Each run has its own log, and passes only when its verdict line is LOCKSTEP PASS.
define lockstep_runs
	@status=0; start=$$SECONDS; \
	for run in $(2); do \
	  case $$run in \
	    +test=*) args="$$run"; name=$${run#+test=}; ;; \
	    *) seed=$${run#seed=}; args="+seed=$$seed +edges=$(3)"; name=seed_$$seed; \
	       if echo " $(4) " | grep -q " $$seed "; then args="$$args $(LOCKSTEP_RANDOM_STATE)"; name=$${name}_state; fi; ;; \
	  esac; \
	  log=$(dir $(1))$$name.log; began=$$SECONDS; \
	  timeout $(LOCKSTEP_TIMEOUT) $(1) $$args +period_ns=$(LOCKSTEP_CLOCK) > $$log 2>&1; code=$$?; \
	  verdict=$$(grep -E '^LOCKSTEP (PASS|FAIL)$$' $$log | tail -n 1); \
	  [ $$code -eq 124 ] && verdict="time-out after $(LOCKSTEP_TIMEOUT) s"; \
	  echo "$$name: $${verdict:-no verdict} ($$((SECONDS - began)) s)"; \
	  grep -E '^(run .*compared|LOCKSTEP MISMATCH)' $$log | sed 's/^/  /'; \
	  [ "$$verdict" = "LOCKSTEP PASS" ] || status=1; \
	done; \
	echo "lockstep: $$((SECONDS - start)) s of runs"; \
	exit $$status
endef

.PHONY: lockstep lockstep-short lockstep-bad

lockstep: $(LOCKSTEP_DIR)/current/Vlockstep_tb
	@test -n "$(BENCH_SWITCH_RUNS)" || { echo "lockstep: the run lists of tb/bench.mk are not defined"; exit 1; }
	$(call lockstep_runs,$<,$(LOCKSTEP_CASES) $(addprefix seed=,$(LOCKSTEP_SEEDS)),$(LOCKSTEP_EDGES),$(LOCKSTEP_STATE_SEEDS))

lockstep-short: $(LOCKSTEP_DIR)/current/Vlockstep_tb
	$(call lockstep_runs,$<,$(LOCKSTEP_SHORT_CASES) $(addprefix seed=,$(LOCKSTEP_SHORT_SEEDS)),$(LOCKSTEP_SHORT_EDGES),$(LOCKSTEP_SHORT_STATE_SEEDS))

# FAULTS
# Copies of the current RTL with one deliberate change each (tb/lockstep_fault.py), against which
# the lockstep must fail with a mismatch on the port named here, on the short random run of seed 1.
# A fault that the run does not show fails the target. event, work and hold fall within what the
# sts streams and the SRAM hold let differ from release 2.0, so they show that the comparison
# still holds the documented bounds.
LOCKSTEP_FAULTS = sign:cx_tdata late:cx_tvalid status:sts_tdata event:sts_tvalid work:sts_tdata hold:sts_tdata

$(LOCKSTEP_DIR)/bad_%/Vlockstep_tb: $(LOCKSTEP_MODELS) design.json $(LOCKSTEP_RTL) tb/lockstep_tb.sv tb/lockstep_fault.py \
                                    $(LOCKSTEP_DIR)/ref/files.f
	rm -rf $(LOCKSTEP_DIR)/bad_$*
	python3 tb/lockstep_fault.py $* $(LOCKSTEP_DIR)/bad_$*/files.f
	$(call lockstep_build,$(LOCKSTEP_DIR)/bad_$*,$$(cat $(LOCKSTEP_DIR)/bad_$*/files.f))

lockstep-bad: $(foreach item,$(LOCKSTEP_FAULTS),$(LOCKSTEP_DIR)/bad_$(firstword $(subst :, ,$(item)))/Vlockstep_tb)
	@status=0; \
	for item in $(LOCKSTEP_FAULTS); do \
	  fault=$${item%%:*}; port=$${item#*:}; log=$(LOCKSTEP_DIR)/bad_$$fault/seed_1.log; began=$$SECONDS; \
	  timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_DIR)/bad_$$fault/Vlockstep_tb +seed=1 +edges=$(LOCKSTEP_SHORT_EDGES) \
	    +period_ns=$(LOCKSTEP_CLOCK) > $$log 2>&1; \
	  verdict=$$(grep -E '^LOCKSTEP (PASS|FAIL)$$' $$log | tail -n 1); \
	  if [ "$$verdict" = "LOCKSTEP FAIL" ] && grep -q "^LOCKSTEP MISMATCH edge [0-9]* port $$port:" $$log; then \
	    echo "$$fault: LOCKSTEP FAIL as expected ($$((SECONDS - began)) s)"; \
	  else \
	    echo "$$fault: $${verdict:-no verdict}, expected LOCKSTEP FAIL with a mismatch on $$port"; status=1; \
	  fi; \
	  grep -E '^LOCKSTEP MISMATCH|first mismatch' $$log | sed 's/^/  /'; \
	  cat $(LOCKSTEP_DIR)/bad_$$fault/change.txt | sed 's/^/  change: /'; \
	done; \
	exit $$status
