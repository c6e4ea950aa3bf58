# TESTBENCH
# Runs every bench run of design.json in the simulator, the partial-load cases that only the power
# check takes, and the lane clock gating cases, for which the sign-off bench has no room. The SRAMs
# use the behavioural models of tb/, because the kit's models OR each write into the word.
# OPERAND_HOLD adds the checks that the lanes' multiplier operands hold still in cycles without
# work and that an idle lane's gated clocks stop. They reach inside the design, so the sign-off
# bench and every netlist run leave them out.

BENCH_DIR    ?= build/bench
BENCH_CLOCK  ?= 0.7407
BENCH_JOBS   ?= 4
BENCH_DEFINES ?= +define+OPERAND_HOLD
BENCH_POWER_RUNS ?= +test=partial_high +test=partial_02 +test=partial_03 +test=partial_12
BENCH_GATING_RUNS ?= +test=gating +test=gating_reset
BENCH_MODELS := tb/fakeram_256x64_sim.v tb/fakeram7_256x32_sim.v \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_RUNS   := $(shell python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: sim

$(BENCH_DIR)/Vnatore_sic_tb: $(BENCH_MODELS) $(BENCH_RTL) tb/natore_sic_tb.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) $(BENCH_DEFINES) \
	  --top-module natore_sic_tb -Mdir $(BENCH_DIR) $(BENCH_MODELS) $(BENCH_RTL) tb/natore_sic_tb.sv

sim: $(BENCH_DIR)/Vnatore_sic_tb
	@status=0; \
	for run in $(BENCH_RUNS) $(BENCH_POWER_RUNS) $(BENCH_GATING_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  $(BENCH_DIR)/Vnatore_sic_tb $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_CLOCK) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  grep -E '^FIGURE' $$log | sed 's/^/  /'; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
