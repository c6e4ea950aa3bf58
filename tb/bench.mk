# TESTBENCH
# Runs every bench run of design.json in the simulator, the partial-load cases that only the power
# check takes, and the lane clock gating, beam switch sweep and review cases, for which the sign-off
# bench has no room. The SRAMs
# use the behavioural models of tb/, because the kit's models OR each write into the word.
# OPERAND_HOLD adds the checks that the lanes' multiplier operands hold still in cycles without
# work and that an idle lane's gated clocks stop. They reach inside the design, so the sign-off
# bench and every netlist run leave them out. The directed bench holds the runs that drive the ports
# from the bench and react to the replies and events, with no case files: cache accesses in the
# edge after a switch-done event, WORK_READ across full and queued swaps, and writes cut by the
# start of a reset. It is a bench of its own, since the sign-off bench and its cases are locked.

BENCH_DIR    ?= build/bench
BENCH_CLOCK  ?= 0.7407
BENCH_JOBS   ?= 4
BENCH_DEFINES ?= +define+OPERAND_HOLD
BENCH_POWER_RUNS ?= +test=partial_high +test=partial_02 +test=partial_03 +test=partial_12
BENCH_GATING_RUNS ?= +test=gating +test=gating_reset
BENCH_SWITCH_RUNS ?= +test=spacing +test=late_lookup +test=sweep_full +test=sweep_queued +test=sweep_access \
                     +test=review_spacing +test=review_third +test=review_queued +test=review_invalid \
                     +test=review_reset +test=review_reset_event +test=review2_swap +test=review2_fourth \
                     +test=review2_access +test=review2_access_four +test=review2_reset
BENCH_DIRECTED_RUNS ?= +test=event_access +test=work_read_full +test=work_read_queued +test=reset_write
BENCH_MODELS := tb/fakeram_256x64_sim.v tb/fakeram7_256x32_sim.v \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_RUNS   := $(shell python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: sim

BENCH_TB ?= tb/natore_sic_tb.sv

$(BENCH_DIR)/Vnatore_sic_tb: $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) $(BENCH_DEFINES) \
	  --top-module natore_sic_tb -Mdir $(BENCH_DIR) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

BENCH_DIRECTED_TB ?= tb/natore_sic_directed_tb.sv

$(BENCH_DIR)/directed/Vnatore_sic_directed_tb: $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_DIRECTED_TB)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) $(BENCH_DEFINES) \
	  --top-module natore_sic_directed_tb -Mdir $(BENCH_DIR)/directed $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_DIRECTED_TB)

sim: $(BENCH_DIR)/Vnatore_sic_tb $(BENCH_DIR)/directed/Vnatore_sic_directed_tb
	@status=0; \
	for run in $(BENCH_RUNS) $(BENCH_POWER_RUNS) $(BENCH_GATING_RUNS) $(BENCH_SWITCH_RUNS) $(BENCH_DIRECTED_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  case " $(BENCH_DIRECTED_RUNS) " in *" $$run "*) binary=$(BENCH_DIR)/directed/Vnatore_sic_directed_tb;; \
	    *) binary=$(BENCH_DIR)/Vnatore_sic_tb;; esac; \
	  $$binary $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_CLOCK) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  grep -E '^FIGURE' $$log | sed 's/^/  /'; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# LANE COUNT
# The design elaborates at six lanes and stops, with its message, at every other count of the
# range that the architecture names.
.PHONY: lanes
lanes:
	@mkdir -p $(BENCH_DIR)
	@for lanes in 6 3 4 5 7; do \
	  log=$(BENCH_DIR)/lanes_$$lanes.log; \
	  verilator --lint-only -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -GLANES=$$lanes --top-module natore_sic \
	    $(BENCH_MODELS) $(BENCH_RTL) > $$log 2>&1; status=$$?; \
	  if [ $$lanes -eq 6 ]; then \
	    [ $$status -eq 0 ] || { echo "LANES = 6 does not elaborate"; tail -5 $$log; exit 1; }; \
	    echo "LANES = 6: elaborates"; \
	  else \
	    [ $$status -ne 0 ] && grep -q "LANES = $$lanes is not supported" $$log \
	      || { echo "LANES = $$lanes elaborates without its message"; exit 1; }; \
	    echo "LANES = $$lanes: stops, $$(grep -o 'LANES = [0-9] is not supported.*' $$log | head -1)"; \
	  fi; \
	done

# BENCH ON FAULTY CASES
# Hand-made copies of review_reset_event with one expected event removed or made mandatory. The
# target passes only when the bench fails on each of them with the mismatch named here.
BENCH_BAD_RUNS = "bench_bad_event:event f0000040 before its cause at edge 1422" \
                 "bench_bad_cut_event:error event due from edge 1144 not sent before the reset at edge 1145"

.PHONY: sim-bad
sim-bad: $(BENCH_DIR)/Vnatore_sic_tb
	@status=0; \
	for item in $(BENCH_BAD_RUNS); do \
	  name=$${item%%:*}; reason=$${item#*:}; log=$(BENCH_DIR)/bad_$$name.log; \
	  $(BENCH_DIR)/Vnatore_sic_tb +test=$$name +period_ns=$(BENCH_CLOCK) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH FAIL" ] && grep -q "^MISMATCH edge [0-9]*: $$reason" $$log; then \
	    echo "$$name: BENCH FAIL as expected ($$reason)"; \
	  else \
	    echo "$$name: $${verdict:-no verdict}, expected BENCH FAIL with '$$reason'"; status=1; \
	  fi; \
	done; \
	exit $$status
